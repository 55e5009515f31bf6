// Link table of 256 entries of 64 bits in two SRAMs, with their input stage.
module wpe_link_table (
  input  logic        clk_smp,
  input  logic        q_follow,
  input  logic        clk_sram,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_entry,
  input  logic [63:0] port0_data,
  output logic [63:0] port0_read_data,

  input  logic        port1_enable,
  input  logic [7:0]  port1_entry,
  output logic [63:0] port1_read_data
);

  // SRAM INPUT STAGE
  // The SRAM inputs are copied one clk_smp cycle after each clk_q edge, so
  // that they change only between SRAM clock edges.
  logic        stage_clk;
  logic        stage_port0_enable;
  logic        stage_port0_write;
  logic [7:0]  stage_port0_entry;
  logic [63:0] stage_port0_data;
  logic        stage_port1_enable;
  logic [7:0]  stage_port1_entry;

  wpe_clock_gate u_gate_stage (
    .clk         (clk_smp),
    .enable      (q_follow),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_port0_enable <= port0_enable;
    stage_port0_write  <= port0_write;
    stage_port0_entry  <= port0_entry;
    stage_port0_data   <= port0_data;
    stage_port1_enable <= port1_enable;
    stage_port1_entry  <= port1_entry;
  end

  // SRAMS
  // Port-0 selects are held off while clk_q runs in reset and during scan
  // shift, so the table keeps its contents.
  logic port0_select_n;
  logic port1_select_n;

  assign port0_select_n = ~stage_port0_enable | rst | scan_en;
  assign port1_select_n = ~stage_port1_enable | rst;

  wpe_sram_256x32 u_sram_low (
    .clk0   (clk_sram),
    .csb0   (port0_select_n),
    .web0   (~stage_port0_write),
    .wmask0 (4'hf),
    .addr0  (stage_port0_entry),
    .din0   (stage_port0_data[31:0]),
    .dout0  (port0_read_data[31:0]),
    .clk1   (clk_sram),
    .csb1   (port1_select_n),
    .addr1  (stage_port1_entry),
    .dout1  (port1_read_data[31:0])
  );

  wpe_sram_256x32 u_sram_high (
    .clk0   (clk_sram),
    .csb0   (port0_select_n),
    .web0   (~stage_port0_write),
    .wmask0 (4'hf),
    .addr0  (stage_port0_entry),
    .din0   (stage_port0_data[63:32]),
    .dout0  (port0_read_data[63:32]),
    .clk1   (clk_sram),
    .csb1   (port1_select_n),
    .addr1  (stage_port1_entry),
    .dout1  (port1_read_data[63:32])
  );

endmodule
