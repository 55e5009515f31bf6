`timescale 1ns/1ps

module reset_xstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTS   = 3;    // clk_smp edges with rst_n low before outputs are checked
  localparam int RUN_CYCLES   = 400;
  localparam int READY_LIMIT  = 64;

  localparam logic [7:0] STATUS      = 8'h02;
  localparam logic [7:0] START_ENTRY = 8'h01;
  localparam logic [7:0] ID          = 8'h03;

  reg         clk_smp    = 1'b0;
  reg         rst_n      = 1'b0;
  reg         fill_valid = 1'b0;
  reg  [31:0] fill_data  = 32'h0;
  reg  [1:0]  fill_type  = 2'd0;
  reg         fill_last  = 1'b0;
  wire        fill_ready;
  wire        rb_valid;
  wire [31:0] rb_data;
  reg         rb_ready   = 1'b1;
  reg         trig_in    = 1'b0;
  wire        smp_valid;
  wire [63:0] smp_data;
  wire [3:0]  smp_marker;
  wire [7:0]  scan_out;

  wpe dut (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_type  (fill_type),
    .fill_last  (fill_last),
    .fill_ready (fill_ready),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .rb_ready   (rb_ready),
    .trig_in    (trig_in),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_marker (smp_marker),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  always #5.55 clk_smp = ~clk_smp;

  // OUTPUT MONITOR
  // Sampled at the falling edge, half a period after the outputs changed.
  int edges    = 0;
  int checked  = 0;
  int failures = 0;

  always @(posedge clk_smp) edges <= edges + 1;

  task automatic unknown(input string name);
    failures++;
    if (failures <= 20) $display("XSTATE FAIL %s is X or Z at clk_smp edge %0d", name, edges);
    if (failures == 1) $error("%s is X or Z after reset", name);
  endtask

  always @(negedge clk_smp) begin
    if (edges >= RESET_ACTS) begin
      checked++;
      if ($isunknown(fill_ready)) unknown("fill_ready");
      if ($isunknown(rb_valid))   unknown("rb_valid");
      if ($isunknown(smp_valid))  unknown("smp_valid");
      if ($isunknown(smp_marker)) unknown("smp_marker");
      if (rb_valid === 1'b0 && $isunknown(rb_data))    unknown("rb_data while rb_valid is low");
      if (smp_valid === 1'b0 && $isunknown(smp_data))  unknown("smp_data while smp_valid is low");
    end
  end

  // REGISTER READS
  // The status flags are read over the readback port, as a controller would.
  task automatic tick();
    @(posedge clk_smp);
    #2.775;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int waited;
    fill_valid = 1'b1;
    fill_type  = 2'd3;
    fill_last  = 1'b1;
    fill_data  = {24'h0, address};
    waited = 0;
    do begin
      @(negedge clk_smp);
      waited++;
    end while (fill_ready !== 1'b1 && waited < READY_LIMIT);
    tick();
    fill_valid = 1'b0;
    fill_type  = 2'd0;
    fill_last  = 1'b0;
    fill_data  = 32'h0;
    waited = 0;
    while (rb_valid !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk_smp);
      waited++;
    end
    value = rb_data;
    tick();
    if (waited >= READY_LIMIT) begin
      failures++;
      $display("XSTATE FAIL no readback of register %02h", address);
      $error("no readback of register %02h", address);
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] start_entry;
    logic [31:0] id;
    logic [31:0] block_id;
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;

    read_register(STATUS, status);
    read_register(START_ENTRY, start_entry);
    read_register(ID, id);
    $display("XSTATE STATUS %08h START_ENTRY %08h ID %08h", status, start_entry, id);
    if ($isunknown(status)) begin
      failures++;
      $display("XSTATE FAIL STATUS reads %08h", status);
      $error("STATUS holds X or Z");
    end
    if ($isunknown(start_entry)) begin
      failures++;
      $display("XSTATE FAIL START_ENTRY reads %08h", start_entry);
      $error("START_ENTRY holds X or Z");
    end
    // Revision 2 of the register map (the ECO) reads another ID.
    if (!$value$plusargs("block_id=%h", block_id)) begin
      block_id = 32'h5750_4501;
    end
    if (id !== block_id) begin
      failures++;
      $display("XSTATE FAIL ID reads %08h", id);
      $error("ID is not %08h", block_id);
    end

    repeat (RUN_CYCLES) tick();
    $display("XSTATE CHECKED %0d edges", checked);
    $display("XSTATE %s", failures ? "FAILED" : "PASSED");
    $finish;
  end

endmodule
