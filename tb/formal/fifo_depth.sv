module fifo_depth_proof (
  input logic         rst_n,
  input logic         soft_request,
  input logic         go,
  input logic         first,
  input logic         coded,
  input logic [3:0]   markers,
  input logic         hold_start,
  input logic         hold_trigger,
  input logic         last,
  input logic [63:0]  lane_hit,
  input logic [7:0]   lane_literal,
  input logic [127:0] lane_value,
  input logic         port_close,
  input logic         buffer_full,
  input logic         buffer_empty,
  input logic         front_done,
  input logic         trigger
);

  // CLOCK
  (* gclk *) logic step;
  logic clk_smp = 1'b0;

  always_ff @(posedge step) clk_smp <= !clk_smp;

  // HUB
  logic       clk_smp_root;
  logic       h_enable;
  logic       clk_h;
  logic       clk_sram;
  logic       q_enable;
  logic       q_follow;
  logic       port_enable;
  logic       rst_smp;
  logic       rst_h;
  logic       rst_q;
  logic       soft_smp;
  logic       soft_h;
  logic       soft_q;
  logic [1:0] smp_phase;
  logic       h_phase;

  wpe_clock_reset u_clock_reset (
    .clk_smp      (clk_smp),
    .rst_n        (rst_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .soft_request (soft_request),
    .clk_smp_root (clk_smp_root),
    .clk_sram     (clk_sram),
    .h_enable     (h_enable),
    .q_enable     (q_enable),
    .q_follow     (q_follow),
    .port_enable  (port_enable),
    .rst_smp      (rst_smp),
    .rst_h        (rst_h),
    .rst_q        (rst_q),
    .soft_smp     (soft_smp),
    .soft_h       (soft_h),
    .soft_q       (soft_q),
    .smp_phase    (smp_phase),
    .h_phase      (h_phase)
  );

  // WINDOW STAND-IN
  // Any group pattern that the window's registered almost-full stop allows, with free tags. The
  // window itself also waits for lines and tokens, so it can give fewer groups, never more.
  logic       almost_full;
  logic       stop;
  logic       group_valid;
  logic       group_first;
  logic       group_coded;
  logic [3:0] group_markers;
  logic       group_hold_start;
  logic       group_hold_trigger;
  logic       group_last;

  wpe_phase_gate u_phase_gate (
    .clk         (clk_smp_root),
    .enable      (1'b1),
    .phase       (h_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_h)
  );

  always_ff @(posedge clk_h) begin
    if (rst_h || soft_h) begin
      stop               <= 1'b0;
      group_valid        <= 1'b0;
      group_first        <= 1'b0;
      group_coded        <= 1'b0;
      group_markers      <= 4'd0;
      group_hold_start   <= 1'b0;
      group_hold_trigger <= 1'b0;
      group_last         <= 1'b0;
    end else begin
      stop               <= almost_full;
      group_valid        <= go && !stop;
      group_first        <= go && !stop && first;
      group_coded        <= coded;
      group_markers      <= markers;
      group_hold_start   <= go && !stop && hold_start;
      group_hold_trigger <= go && !stop && hold_trigger;
      group_last         <= go && !stop && last;
    end
  end

  // PACKER, FIFO AND OUTPUT STAGE
  logic         transfer_valid;
  logic [127:0] transfer_data;
  logic [3:0]   transfer_markers;
  logic         transfer_hold_start;
  logic         transfer_hold_trigger;
  logic         transfer_last;
  logic         pipe_empty;

  wpe_sample_pack u_sample_pack (
    .clk_smp               (clk_smp_root),
    .h_enable              (h_enable),
    .rst_h                 (rst_h),
    .soft_h                (soft_h),
    .scan_en               (1'b0),
    .group_valid           (group_valid),
    .group_first           (group_first),
    .group_coded           (group_coded),
    .group_markers         (group_markers),
    .group_hold_start      (group_hold_start),
    .group_hold_trigger    (group_hold_trigger),
    .group_last            (group_last),
    .lane_hit              (lane_hit),
    .lane_literal          (lane_literal),
    .lane_value            (lane_value),
    .transfer_valid        (transfer_valid),
    .transfer_data         (transfer_data),
    .transfer_markers      (transfer_markers),
    .transfer_hold_start   (transfer_hold_start),
    .transfer_hold_trigger (transfer_hold_trigger),
    .transfer_last         (transfer_last),
    .pipe_empty            (pipe_empty)
  );

  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_marker;
  logic        head_hold_start;
  logic        head_hold_trigger;
  logic        head_last;
  logic        capture_empty;

  wpe_sample_fifo u_sample_fifo (
    .clk_smp               (clk_smp_root),
    .rst_smp               (rst_smp),
    .soft_smp              (soft_smp),
    .smp_phase             (smp_phase),
    .scan_en               (1'b0),
    .transfer_valid        (transfer_valid),
    .transfer_data         (transfer_data),
    .transfer_markers      (transfer_markers),
    .transfer_hold_start   (transfer_hold_start),
    .transfer_hold_trigger (transfer_hold_trigger),
    .transfer_last         (transfer_last),
    .pop                   (pop),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_marker           (head_marker),
    .head_hold_start       (head_hold_start),
    .head_hold_trigger     (head_hold_trigger),
    .head_last             (head_last),
    .almost_full           (almost_full),
    .capture_empty         (capture_empty)
  );

  logic        smp_valid;
  logic [63:0] smp_data;
  logic [3:0]  smp_marker;
  logic        playing_end;
  logic        armed;
  logic        wait_trigger;
  logic        underrun;
  logic        trigger_early;

  wpe_output_stage u_output_stage (
    .clk_smp           (clk_smp_root),
    .rst_smp           (rst_smp),
    .soft_smp          (soft_smp),
    .port_close        (port_close),
    .fifo_valid        (head_valid),
    .fifo_data         (head_data),
    .fifo_marker       (head_marker),
    .fifo_hold_start   (head_hold_start),
    .fifo_hold_trigger (head_hold_trigger),
    .fifo_last         (head_last),
    .almost_full       (almost_full),
    .capture_empty     (capture_empty),
    .pop               (pop),
    .buffer_full       (buffer_full),
    .buffer_empty      (buffer_empty),
    .pipe_empty        (pipe_empty),
    .front_done        (front_done),
    .trigger           (trigger),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_marker        (smp_marker),
    .playing_end       (playing_end),
    .armed             (armed),
    .wait_trigger      (wait_trigger),
    .underrun          (underrun),
    .trigger_early     (trigger_early)
  );

endmodule

// START STATE
// The proof starts with the hub in reset, as after any fall of rst_n. Its registers are not
// reset by value, so without this the FIFO's own checks would see a count from no reset.
module fifo_depth_start (
  input logic rst_smp,
  input logic rst_h,
  input logic rst_q,
  input logic div_reset
);

  (* gclk *) logic step;
  logic first_step = 1'b1;

  always_ff @(posedge step) first_step <= 1'b0;

  always_comb if (first_step) assume (rst_smp && rst_h && rst_q && div_reset);

endmodule

// DEPTH
// The count reaches 31 while a held word waits, and never 32, so count[5] is always 0.
module fifo_depth_check #(
  parameter int LIMIT = 31
) (
  input logic       clk_smp,
  input logic       reset,
  input logic [5:0] count
);

  logic started = 1'b0;

  always_ff @(posedge clk_smp) if (reset) started <= 1'b1;

  always_comb if (started) assert (count <= 6'(LIMIT));

endmodule

bind wpe_clock_reset fifo_depth_start u_start (
  .rst_smp   (rst_smp),
  .rst_h     (rst_h),
  .rst_q     (rst_q),
  .div_reset (div_reset)
);

`ifdef DEPTH_LIMIT
bind wpe_sample_fifo fifo_depth_check #(.LIMIT(`DEPTH_LIMIT)) u_depth (.clk_smp (clk_smp), .reset (reset), .count (count));
`else
bind wpe_sample_fifo fifo_depth_check u_depth (.clk_smp (clk_smp), .reset (reset), .count (count));
`endif
