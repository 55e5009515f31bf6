module stage_clock_proof (
  input logic        rst_n,
  input logic        soft_request,
  input logic        port0_enable,
  input logic        port0_write,
  input logic [8:0]  port0_line,
  input logic [31:0] port0_data,
  input logic        line_read_next,
  input logic [8:0]  line_address_next
);

  // CLOCK
  (* gclk *) logic step;
  logic clk_smp = 1'b0;

  always_ff @(posedge step) clk_smp <= !clk_smp;

  // HUB
  logic clk_smp_root;
  logic clk_sram;
  logic q_enable;
  logic q_follow;
  logic rst_q;
  logic soft_q;

  wpe_clock_reset u_clock_reset (
    .clk_smp      (clk_smp),
    .rst_n        (rst_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .soft_request (soft_request),
    .clk_smp_root (clk_smp_root),
    .clk_sram     (clk_sram),
    .h_enable     (),
    .q_enable     (q_enable),
    .q_follow     (q_follow),
    .port_enable  (),
    .rst_smp      (),
    .rst_h        (),
    .rst_q        (rst_q),
    .soft_smp     (),
    .soft_h       (),
    .soft_q       (soft_q),
    .smp_phase    (),
    .h_phase      ()
  );

  // BANK INPUTS
  // In the block every bank input is a register on the clk_smp root or logic of such registers.
  // Here each may change on any rising edge of the root. The fault run lets them change on falling
  // edges too, where the mutant's stage takes a value that the design's never takes.
  logic        held_port0_enable;
  logic        held_port0_write;
  logic [8:0]  held_port0_line;
  logic [31:0] held_port0_data;
  logic        held_line_read_next;
  logic [8:0]  held_line_address_next;

`ifdef EITHER_EDGE
  always_ff @(posedge step) begin
`else
  always_ff @(posedge clk_smp_root) begin
`endif
    held_port0_enable      <= port0_enable;
    held_port0_write       <= port0_write;
    held_port0_line        <= port0_line;
    held_port0_data        <= port0_data;
    held_line_read_next    <= line_read_next;
    held_line_address_next <= line_address_next;
  end

  // DESIGN AND MUTANT
  // Both are the RTL bank. The hierarchy is kept with one module per instance, so that the script
  // can invert the clock at the stage gate of u_mutant alone.
  logic [31:0] design_port0;
  logic [31:0] design_line;
  logic [31:0] mutant_port0;
  logic [31:0] mutant_line;

  wpe_store_bank u_design (
    .clk_smp           (clk_smp_root),
    .q_enable          (q_enable),
    .q_follow          (q_follow),
    .clk_sram          (clk_sram),
    .rst               (rst_q),
    .soft_reset        (soft_q),
    .scan_en           (1'b0),
    .port0_enable      (held_port0_enable),
    .port0_write       (held_port0_write),
    .port0_line        (held_port0_line),
    .port0_data        (held_port0_data),
    .port0_read_data   (design_port0),
    .line_read_next    (held_line_read_next),
    .line_address_next (held_line_address_next),
    .line_data         (design_line)
  );

  wpe_store_bank u_mutant (
    .clk_smp           (clk_smp_root),
    .q_enable          (q_enable),
    .q_follow          (q_follow),
    .clk_sram          (clk_sram),
    .rst               (rst_q),
    .soft_reset        (soft_q),
    .scan_en           (1'b0),
    .port0_enable      (held_port0_enable),
    .port0_write       (held_port0_write),
    .port0_line        (held_port0_line),
    .port0_data        (held_port0_data),
    .port0_read_data   (mutant_port0),
    .line_read_next    (held_line_read_next),
    .line_address_next (held_line_address_next),
    .line_data         (mutant_line)
  );

  // SAME ACCESSES
  always_comb assert (design_port0 == mutant_port0 && design_line == mutant_line);

endmodule

// SRAM STAND-IN
// The macro reads its pins only at the rising edge of each port clock, into input registers. The
// stand-in keeps what those registers would use (nothing while a port is deselected) and shows it on
// the data outputs, so equal outputs mean that both SRAMs see the same accesses.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [46:0] access0 = '0;
  logic [9:0]  access1 = '0;

  always_ff @(posedge clk0) access0 <= csb0 ? 47'd0 : {1'b1, web0, wmask0, addr0, din0};

  always_ff @(posedge clk1) access1 <= csb1 ? 10'd0 : {1'b1, addr1};

  assign {dout0, dout1} = {7'd0, access1, access0};

endmodule

// START STATE
// The hub starts in reset, as after any fall of rst_n. The banks start anywhere.
module stage_clock_start (
  input logic rst_q,
  input logic div_reset
);

  (* gclk *) logic step;
  logic first_step = 1'b1;

  always_ff @(posedge step) first_step <= 1'b0;

  always_comb if (first_step) assume (rst_q && div_reset);

endmodule

bind wpe_clock_reset stage_clock_start u_start (.rst_q (rst_q), .div_reset (div_reset));
