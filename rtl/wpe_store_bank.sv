// One store bank with its port-1 line address register and its SRAM input stage.
module wpe_store_bank (
  input  logic        clk_smp,
  input  logic        q_enable,
  input  logic        q_follow,
  input  logic        clk_sram,
  input  logic        rst,
  input  logic        soft_reset,
  input  logic        scan_en,

  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_line,
  input  logic [31:0] port0_data,
  output logic [31:0] port0_read_data,

  input  logic        line_read_next,
  input  logic [8:0]  line_address_next,
  output logic [31:0] line_data
);

  // CLK_Q
  logic clk_q;

  wpe_q_gate u_q_gate (
    .clk         (clk_smp),
    .enable      (1'b1),
    .phase       (q_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  // PORT 1 REGISTERS
  logic       line_read;
  logic [8:0] line_address;
  logic       address_clk;

  always_ff @(posedge clk_q) begin
    if (rst || soft_reset) begin
      line_read <= 1'b0;
    end else begin
      line_read <= line_read_next;
    end
  end

  wpe_q_gate u_gate_address (
    .clk         (clk_smp),
    .enable      (line_read_next),
    .phase       (q_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    line_address <= line_address_next;
  end

  // SRAM INPUT STAGE
  // The SRAM inputs are copied one clk_smp cycle after each clk_q edge, so
  // that they change only between SRAM clock edges. The SRAM then takes what
  // the clk_q registers held before its edge in zero-delay simulation as in
  // the layout, and the inputs have most of a clk_q cycle of hold.
  logic        stage_clk;
  logic        stage_port0_enable;
  logic        stage_port0_write;
  logic [8:0]  stage_port0_line;
  logic [31:0] stage_port0_data;
  logic        stage_line_read;
  logic [8:0]  stage_line_address;

  wpe_clock_gate u_gate_stage (
    .clk         (clk_smp),
    .enable      (q_follow),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_port0_enable <= port0_enable;
    stage_port0_write  <= port0_write;
    stage_port0_line   <= port0_line;
    stage_port0_data   <= port0_data;
    stage_line_read    <= line_read;
    stage_line_address <= line_address;
  end

  // SRAM
  // Port-0 selects are held off while clk_q runs in reset and during scan
  // shift, so the store keeps its contents.
  logic port0_select_n;
  logic port1_select_n;

  assign port0_select_n = ~stage_port0_enable | rst | scan_en;
  assign port1_select_n = ~stage_line_read | rst;

  wpe_sram_512x32 u_sram (
    .clk0   (clk_sram),
    .csb0   (port0_select_n),
    .web0   (~stage_port0_write),
    .wmask0 (4'hf),
    .addr0  (stage_port0_line),
    .din0   (stage_port0_data),
    .dout0  (port0_read_data),
    .clk1   (clk_sram),
    .csb1   (port1_select_n),
    .addr1  (stage_line_address),
    .dout1  (line_data)
  );

endmodule
