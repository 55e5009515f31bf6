module link_stage_clock_proof (
  input logic        rst_n,
  input logic        soft_request,
  input logic        port0_enable,
  input logic        port0_write,
  input logic [7:0]  port0_entry,
  input logic [63:0] port0_data,
  input logic        port1_enable,
  input logic [7:0]  port1_entry
);

  // CLOCK
  (* gclk *) logic step;
  logic clk_smp = 1'b0;

  always_ff @(posedge step) clk_smp <= !clk_smp;

  // HUB
  logic clk_smp_root;
  logic clk_sram;
  logic q_follow;
  logic rst_q;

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
    .q_enable     (),
    .q_follow     (q_follow),
    .port_enable  (),
    .rst_smp      (),
    .rst_h        (),
    .rst_q        (rst_q),
    .soft_smp     (),
    .soft_h       (),
    .soft_q       (),
    .smp_phase    (),
    .h_phase      ()
  );

  // TABLE INPUTS
  // In the block the fill side and the sequencer drive the table from clk_q registers, which sit
  // on the clk_smp root. Here every input may change on any rising edge of the root. The fault run
  // lets them change on falling edges too.
  logic        held_port0_enable;
  logic        held_port0_write;
  logic [7:0]  held_port0_entry;
  logic [63:0] held_port0_data;
  logic        held_port1_enable;
  logic [7:0]  held_port1_entry;

`ifdef EITHER_EDGE
  always_ff @(posedge step) begin
`else
  always_ff @(posedge clk_smp_root) begin
`endif
    held_port0_enable <= port0_enable;
    held_port0_write  <= port0_write;
    held_port0_entry  <= port0_entry;
    held_port0_data   <= port0_data;
    held_port1_enable <= port1_enable;
    held_port1_entry  <= port1_entry;
  end

  // DESIGN AND MUTANT
  // One module per instance, so that the script can invert the stage clock of u_mutant alone.
  logic [63:0] design_port0;
  logic [63:0] design_port1;
  logic [63:0] mutant_port0;
  logic [63:0] mutant_port1;

  wpe_link_table u_design (
    .clk_smp         (clk_smp_root),
    .q_follow        (q_follow),
    .clk_sram        (clk_sram),
    .rst             (rst_q),
    .scan_en         (1'b0),
    .port0_enable    (held_port0_enable),
    .port0_write     (held_port0_write),
    .port0_entry     (held_port0_entry),
    .port0_data      (held_port0_data),
    .port0_read_data (design_port0),
    .port1_enable    (held_port1_enable),
    .port1_entry     (held_port1_entry),
    .port1_read_data (design_port1)
  );

  wpe_link_table u_mutant (
    .clk_smp         (clk_smp_root),
    .q_follow        (q_follow),
    .clk_sram        (clk_sram),
    .rst             (rst_q),
    .scan_en         (1'b0),
    .port0_enable    (held_port0_enable),
    .port0_write     (held_port0_write),
    .port0_entry     (held_port0_entry),
    .port0_data      (held_port0_data),
    .port0_read_data (mutant_port0),
    .port1_enable    (held_port1_enable),
    .port1_entry     (held_port1_entry),
    .port1_read_data (mutant_port1)
  );

  // SAME ACCESSES
  always_comb assert (design_port0 == mutant_port0 && design_port1 == mutant_port1);

endmodule

// SRAM STAND-IN
// As in the bank proof, the outputs show what the macro's input registers take at each port clock
// edge (nothing while the port is deselected). Each half of the table has its own stand-in, which
// sees its own data bits.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [45:0] access0 = '0;
  logic [8:0]  access1 = '0;

  always_ff @(posedge clk0) access0 <= csb0 ? 46'd0 : {1'b1, web0, wmask0, addr0, din0};

  always_ff @(posedge clk1) access1 <= csb1 ? 9'd0 : {1'b1, addr1};

  assign {dout0, dout1} = {9'd0, access1, access0};

endmodule

// START STATE
// The hub starts in reset, as after any fall of rst_n. The tables start anywhere.
module link_stage_clock_start (
  input logic rst_q,
  input logic div_reset
);

  (* gclk *) logic step;
  logic first_step = 1'b1;

  always_ff @(posedge step) first_step <= 1'b0;

  always_comb if (first_step) assume (rst_q && div_reset);

endmodule

bind wpe_clock_reset link_stage_clock_start u_start (.rst_q (rst_q), .div_reset (div_reset));
