// Sample packer: lane sums into 8-sample groups and the clk_h transfer register.
module wpe_sample_pack #(
  parameter int DECODERS = 8
) (
  input  logic                   clk_smp,
  input  logic                   h_enable,
  input  logic                   rst_h,
  input  logic                   soft_h,
  input  logic                   scan_en,

  // GROUP TAGS FROM THE WINDOW
  input  logic                   group_valid,
  input  logic                   group_first,
  input  logic                   group_coded,
  input  logic [3:0]             group_markers,
  input  logic                   group_hold_start,
  input  logic                   group_hold_trigger,
  input  logic                   group_last,

  // DECODER LANES
  input  logic [8*DECODERS-1:0]  lane_hit,
  input  logic [DECODERS-1:0]    lane_literal,
  input  logic [16*DECODERS-1:0] lane_value,

  // TRANSFER REGISTER
  output logic                   transfer_valid,
  output logic [127:0]           transfer_data,       // sample s on bits 16s+15:16s
  output logic [3:0]             transfer_markers,
  output logic                   transfer_hold_start,
  output logic                   transfer_hold_trigger,
  output logic                   transfer_last,
  output logic                   pipe_empty
);

  // CLK_H
  // Registers without a group enable take clk_h from a gate that follows the
  // phase enable alone.
  logic clk_h;

  wpe_phase_gate u_phase_gate (
    .clk         (clk_smp),
    .enable      (1'b1),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_h)
  );

  if (DECODERS != 8) begin : decoder_check
    $fatal(1, "wpe_sample_pack: DECODERS must be 8, one decoder for each sample of a group");
  end

  logic reset;
  assign reset = rst_h | soft_h;

  // DECODE STAGE TAGS
  logic       decode_valid;
  logic       decode_restart;           // first group of a coded pass
  logic [3:0] decode_markers;
  logic       decode_hold_start;
  logic       decode_hold_trigger;
  logic       decode_last;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      decode_valid        <= 1'b0;
      decode_restart      <= 1'b0;
      decode_markers      <= 4'd0;
      decode_hold_start   <= 1'b0;
      decode_hold_trigger <= 1'b0;
      decode_last         <= 1'b0;
    end else begin
      decode_valid        <= group_valid;
      decode_restart      <= group_valid && group_first && group_coded;
      decode_markers      <= group_markers;
      decode_hold_start   <= group_hold_start;
      decode_hold_trigger <= group_hold_trigger;
      decode_last         <= group_last;
    end
  end

  // LANE MERGE AND SEGMENTED SUMS
  // Each lane adds its delta to the lane before it, a literal lane restarts
  // the sum, and an empty lane repeats the sample before it.
  logic [7:0]       scan_literal;
  logic [7:0][15:0] scan_sum;

  always_comb begin : scan
    logic [7:0]       literal_seen;
    logic [7:0][15:0] sum;
    logic [7:0]       literal_next;
    logic [7:0][15:0] sum_next;

    for (int s = 0; s < 8; s++) begin
      literal_seen[s] = 1'b0;
      sum[s]          = 16'd0;
      for (int t = 0; t < DECODERS; t++) begin
        if (lane_hit[8*t + s]) begin
          literal_seen[s] = literal_seen[s] | lane_literal[t];
          sum[s]          = sum[s] | lane_value[16*t +: 16];
        end
      end
    end

    for (int level = 0; level < 3; level++) begin
      for (int s = 0; s < 8; s++) begin
        if (s >= (1 << level) && !literal_seen[s]) begin
          literal_next[s] = literal_seen[s - (1 << level)];
          sum_next[s]     = sum[s] + sum[s - (1 << level)];
        end else begin
          literal_next[s] = literal_seen[s];
          sum_next[s]     = sum[s];
        end
      end
      literal_seen = literal_next;
      sum          = sum_next;
    end

    scan_literal = literal_seen;
    scan_sum     = sum;
  end

  // SUM STAGE
  logic             sum_valid;
  logic             sum_restart;
  logic [3:0]       sum_markers;
  logic             sum_hold_start;
  logic             sum_hold_trigger;
  logic             sum_last;
  logic             sum_clk;
  logic [7:0]       sum_literal;
  logic [7:0][15:0] sum_value;

  wpe_phase_gate u_sum_gate (
    .clk         (clk_smp),
    .enable      (decode_valid),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_literal <= scan_literal;
    sum_value   <= scan_sum;
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      sum_valid        <= 1'b0;
      sum_restart      <= 1'b0;
      sum_markers      <= 4'd0;
      sum_hold_start   <= 1'b0;
      sum_hold_trigger <= 1'b0;
      sum_last         <= 1'b0;
    end else begin
      sum_valid        <= decode_valid;
      sum_restart      <= decode_restart;
      sum_markers      <= decode_markers;
      sum_hold_start   <= decode_hold_start;
      sum_hold_trigger <= decode_hold_trigger;
      sum_last         <= decode_last;
    end
  end

  // PREVIOUS SAMPLE
  // Sample 7 of the transfer register is the last sample of the previous
  // group. It reads as 0 at the start of a coded pass.
  logic [15:0]      previous;
  logic [7:0][15:0] sample;

  assign previous = sum_restart ? 16'd0 : transfer_data[127:112];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sample[s] = sum_literal[s] ? sum_value[s] : sum_value[s] + previous;
    end
  end

  // TRANSFER REGISTER
  // The clk_smp side captures this register in the clk_smp cycle after each
  // clk_h edge, so valid and the tags are rewritten at every edge.
  logic transfer_clk;

  wpe_phase_gate u_transfer_gate (
    .clk         (clk_smp),
    .enable      (sum_valid),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_data <= sample;
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      transfer_valid        <= 1'b0;
      transfer_markers      <= 4'd0;
      transfer_hold_start   <= 1'b0;
      transfer_hold_trigger <= 1'b0;
      transfer_last         <= 1'b0;
    end else begin
      transfer_valid        <= sum_valid;
      transfer_markers      <= sum_markers;
      transfer_hold_start   <= sum_hold_start;
      transfer_hold_trigger <= sum_hold_trigger;
      transfer_last         <= sum_last;
    end
  end

  assign pipe_empty = !group_valid && !decode_valid && !sum_valid && !transfer_valid;

endmodule
