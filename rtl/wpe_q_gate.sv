// Clock gate that opens on clk_q edges only: the group enable ANDed with the clk_q phase enable.
module wpe_q_gate (
  input  logic clk,
  input  logic enable,
  input  logic phase,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_q_cell (
    .CLK  (clk),
    .GATE (enable & phase),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
