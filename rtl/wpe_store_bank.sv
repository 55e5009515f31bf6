// One store bank with its port-1 line address register.
module wpe_store_bank (
  input  logic        clk,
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

  // PORT 1 REGISTERS
  logic       line_read;
  logic [8:0] line_address;
  logic       address_clk;

  always_ff @(posedge clk) begin
    if (rst || soft_reset) begin
      line_read <= 1'b0;
    end else begin
      line_read <= line_read_next;
    end
  end

  wpe_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (line_read_next),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    line_address <= line_address_next;
  end

  // SRAM
  // Port-0 selects are held off while clk_q runs in reset and during scan
  // shift, so the store keeps its contents.
  logic port0_select_n;
  logic port1_select_n;

  assign port0_select_n = ~port0_enable | rst | scan_en;
  assign port1_select_n = ~line_read | rst;

  wpe_sram_512x32 u_sram (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (~port0_write),
    .wmask0 (4'hf),
    .addr0  (port0_line),
    .din0   (port0_data),
    .dout0  (port0_read_data),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (line_address),
    .dout1  (line_data)
  );

endmodule
