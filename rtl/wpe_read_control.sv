// Issues one line read per clk_q cycle to the eight banks and tags it for the line buffer.
module wpe_read_control (
  input  logic            clk_smp,
  input  logic            q_enable,
  input  logic            scan_en,
  input  logic            rst,
  input  logic            soft_reset,

  input  logic            seq_valid,
  input  logic [8:0]      seq_address,
  input  logic            seq_first,
  input  logic            seq_last,
  input  logic            seq_coded,
  input  logic [19:0]     seq_blocks,
  input  logic [3:0]      seq_markers,
  input  logic            seq_trig_wait,
  input  logic            seq_start,
  input  logic            seq_last_pass,
  input  logic            seq_done,
  output logic            seq_take,

  input  logic [3:0]      lines_released,
  input  logic [7:0]      bank_retry,
  input  logic [7:0][8:0] bank_line,

  output logic            line_read_next,
  output logic [8:0]      line_address_next,

  output logic            line_valid,
  output logic [2:0]      line_slot,
  output logic            line_first,
  output logic            line_last,
  output logic            line_coded,
  output logic [19:0]     line_blocks,
  output logic [3:0]      line_markers,
  output logic            line_trig_wait,
  output logic            line_start,
  output logic            line_last_pass,
  output logic            front_done
);

  // CLK_Q
  // Registers without a group enable take clk_q from a gate that follows the
  // phase enable alone.
  logic clk_q;

  wpe_q_gate u_q_gate (
    .clk         (clk_smp),
    .enable      (1'b1),
    .phase       (q_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  logic reset;
  assign reset = rst | soft_reset;

  // ISSUE
  // Eight slots cover every line from issue to release. A line that a
  // deferred bank write lands on in the next cycle waits one cycle.
  logic [3:0] issued;
  logic [3:0] in_flight;
  logic [7:0] retry_hit;
  logic       issue;

  assign in_flight = issued - lines_released;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      retry_hit[b] = bank_retry[b] & (bank_line[b] == seq_address);
    end
  end

  assign issue             = seq_valid & (in_flight < 4'd8) & ~|retry_hit;
  assign seq_take          = issue;
  assign line_read_next    = issue;
  assign line_address_next = seq_address;

  always_ff @(posedge clk_q) begin
    if (reset) begin
      issued <= 4'd0;
    end else if (issue) begin
      issued <= issued + 4'd1;
    end
  end

  // LINE TAGS
  // The tags go out in the cycle in which the banks drive the line, one
  // cycle behind the port-1 address registers.
  logic        address_valid;
  logic [2:0]  address_slot;
  logic        address_first;
  logic        address_last;
  logic        address_coded;
  logic [19:0] address_blocks;
  logic [3:0]  address_markers;
  logic        address_trig_wait;
  logic        address_start;
  logic        address_last_pass;

  always_ff @(posedge clk_q) begin
    if (reset) begin
      address_valid <= 1'b0;
      line_valid    <= 1'b0;
      front_done    <= 1'b0;
    end else begin
      address_valid <= issue;
      line_valid    <= address_valid;
      front_done    <= seq_done & ~address_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    if (issue) begin
      address_slot      <= issued[2:0];
      address_first     <= seq_first;
      address_last      <= seq_last;
      address_coded     <= seq_coded;
      address_blocks    <= seq_blocks;
      address_markers   <= seq_markers;
      address_trig_wait <= seq_trig_wait;
      address_start     <= seq_start;
      address_last_pass <= seq_last_pass;
    end
    if (address_valid) begin
      line_slot      <= address_slot;
      line_first     <= address_first;
      line_last      <= address_last;
      line_coded     <= address_coded;
      line_blocks    <= address_blocks;
      line_markers   <= address_markers;
      line_trig_wait <= address_trig_wait;
      line_start     <= address_start;
      line_last_pass <= address_last_pass;
    end
  end

endmodule
