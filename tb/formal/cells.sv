// CLOCK GATE
// The latch is open while CLK is low, as in the kit's cell.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// CLOCK MUX
module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// DELAY CELL
module sky130_fd_sc_hd__clkdlybuf4s50_1 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
