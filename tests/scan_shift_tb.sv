`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  reg         clk_smp   = 1'b0;
  reg         rst_n     = 1'b1;
  reg         scan_clk  = 1'b0;
  reg         scan_mode = 1'b1;
  reg         scan_en   = 1'b1;
  reg  [7:0]  scan_in   = 8'h00;
  wire [7:0]  scan_out;
  wire        fill_ready;
  wire        rb_valid;
  wire [31:0] rb_data;
  wire        smp_valid;
  wire [63:0] smp_data;
  wire [3:0]  smp_marker;

  // The tester holds clk_smp low and rst_n high while the chains shift.
  wpe dut (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .fill_valid (1'b0),
    .fill_data  (32'h0),
    .fill_type  (2'd0),
    .fill_last  (1'b0),
    .fill_ready (fill_ready),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .rb_ready   (1'b0),
    .trig_in    (1'b0),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_marker (smp_marker),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  // One 16-bit LFSR per chain, each from its own seed, so that no two chains carry the same bits.
  reg [15:0] lfsr [0:CHAINS-1];

  function automatic [15:0] advance(input [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  // scan_in changes at the falling edge of scan_clk, and scan_out is sampled just before the rising
  // edge, so each line holds the inputs that the edge takes and the outputs that the edge before left.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles=N given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = advance(lfsr[chain]);
      end
      #19;
      $display("SHIFT %0d %02h %02h", cycle, scan_in, scan_out);
      #1 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
