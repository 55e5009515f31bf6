// Link table of 256 entries of 64 bits in two SRAMs.
module wpe_link_table (
  input  logic        clk,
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

  // Port-0 selects are held off while clk_q runs in reset and during scan
  // shift, so the table keeps its contents.
  logic port0_select_n;
  logic port1_select_n;

  assign port0_select_n = ~port0_enable | rst | scan_en;
  assign port1_select_n = ~port1_enable | rst;

  wpe_sram_256x32 u_sram_low (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (~port0_write),
    .wmask0 (4'hf),
    .addr0  (port0_entry),
    .din0   (port0_data[31:0]),
    .dout0  (port0_read_data[31:0]),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_entry),
    .dout1  (port1_read_data[31:0])
  );

  wpe_sram_256x32 u_sram_high (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (~port0_write),
    .wmask0 (4'hf),
    .addr0  (port0_entry),
    .din0   (port0_data[63:32]),
    .dout0  (port0_read_data[63:32]),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_entry),
    .dout1  (port1_read_data[63:32])
  );

endmodule
