// Clock gate that opens on clk_h edges only: the group enable ANDed with the clk_h phase enable.
module wpe_phase_gate (
  input  logic clk,
  input  logic enable,
  input  logic phase,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_clk;

  sky130_fd_sc_hd__sdlclkp_1 u_phase_cell (
    .CLK  (clk),
    .GATE (enable & phase),
    .SCE  (test_enable),
    .GCLK (cell_clk)
  );

  // In a zero-delay simulation clk_q rises a delta after the root, behind its
  // divider register, while this gate passes the root's edge at once. The
  // picosecond, ignored by synthesis, keeps clk_h and clk_q edges together, so
  // that neither domain sees what the other launched on a shared edge.
  assign #1ps gated_clk = cell_clk;

endmodule
