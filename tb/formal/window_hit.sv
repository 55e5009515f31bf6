module window_hit_proof (
  input logic         next_h_enable,
  input logic         next_h_phase,
  input logic         next_rst_h,
  input logic         next_soft_h,
  input logic         almost_full,
  input logic [255:0] line_data,
  input logic         line_valid,
  input logic [2:0]   line_slot,
  input logic         line_first,
  input logic         line_last,
  input logic         line_coded,
  input logic [19:0]  line_blocks,
  input logic [3:0]   line_markers,
  input logic         line_trig_wait,
  input logic         line_start,
  input logic         line_last_pass
);

  // CLOCK
  (* gclk *) logic step;
  logic clk_smp = 1'b0;

  always_ff @(posedge step) clk_smp <= !clk_smp;

  // HUB STAND-IN
  // The phase enable, the phase and the resets are root registers in the hub. Here they take any
  // value on every rising edge, so clk_h may tick on any clk_smp edge.
  logic h_enable;
  logic h_phase;
  logic rst_h;
  logic soft_h;
  logic started = 1'b0;

  always_ff @(posedge clk_smp) begin
    h_enable <= next_h_enable;
    h_phase  <= next_h_phase;
    rst_h    <= next_rst_h;
    soft_h   <= next_soft_h;
  end

  always_ff @(posedge clk_smp) if (h_enable && rst_h) started <= 1'b1;

  // LINE BUFFER AND WINDOW
  logic [2:0]   read_slot;
  logic [7:0]   release_slots;
  logic [255:0] read_data;
  logic [95:0]  read_token_start;
  logic [383:0] read_count;
  logic [5:0]   read_exit;
  logic         read_first;
  logic         read_last;
  logic         read_coded;
  logic [19:0]  read_blocks;
  logic [3:0]   read_markers;
  logic         read_trig_wait;
  logic         read_start;
  logic         read_last_pass;
  logic [7:0]   slot_filled;
  logic [7:0]   slot_last;

  wpe_line_buffer u_line_buffer (
    .clk_smp          (clk_smp),
    .h_enable         (h_enable),
    .rst_h            (rst_h),
    .soft_h           (soft_h),
    .h_phase          (h_phase),
    .scan_en          (1'b0),
    .line_data        (line_data),
    .line_valid       (line_valid),
    .line_slot        (line_slot),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_coded       (line_coded),
    .line_blocks      (line_blocks),
    .line_markers     (line_markers),
    .line_trig_wait   (line_trig_wait),
    .line_start       (line_start),
    .line_last_pass   (line_last_pass),
    .read_slot        (read_slot),
    .release_slots    (release_slots),
    .read_data        (read_data),
    .read_token_start (read_token_start),
    .read_count       (read_count),
    .read_exit        (read_exit),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_coded       (read_coded),
    .read_blocks      (read_blocks),
    .read_markers     (read_markers),
    .read_trig_wait   (read_trig_wait),
    .read_start       (read_start),
    .read_last_pass   (read_last_pass),
    .slot_filled      (slot_filled),
    .slot_last        (slot_last),
    .full             (),
    .empty            ()
  );

  wpe_window u_window (
    .clk_smp            (clk_smp),
    .h_enable           (h_enable),
    .rst_h              (rst_h),
    .soft_h             (soft_h),
    .h_phase            (h_phase),
    .scan_en            (1'b0),
    .almost_full        (almost_full),
    .slot_filled        (slot_filled),
    .slot_last          (slot_last),
    .read_slot          (read_slot),
    .read_data          (read_data),
    .read_token_start   (read_token_start),
    .read_count         (read_count),
    .read_exit          (read_exit),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_coded         (read_coded),
    .read_blocks        (read_blocks),
    .read_markers       (read_markers),
    .read_trig_wait     (read_trig_wait),
    .read_start         (read_start),
    .read_last_pass     (read_last_pass),
    .release_slots      (release_slots),
    .lines_released     (),
    .token_valid        (),
    .token_bytes        (),
    .token_count        (),
    .token_raw          (),
    .group_valid        (),
    .group_first        (),
    .group_coded        (),
    .group_markers      (),
    .group_hold_start   (),
    .group_hold_trigger (),
    .group_last         ()
  );

  // PARSE SHAPE
  // Token starts are at most three bytes apart, so no three bytes in a row are all owed. A running
  // count stays put on an owed byte and grows by 1 to 8 at a start, and by exactly 1 at byte 31,
  // whose run count lies in the next line.
  function automatic logic starts_dense(input logic [31:0] starts);
    starts_dense = 1'b1;
    for (int i = 0; i < 30; i++) begin
      if (starts[i +: 3] == 3'd0) starts_dense = 1'b0;
    end
  endfunction

  function automatic logic counts_follow(input logic [31:0] starts, input logic [31:0][3:0] counts);
    logic [3:0] earlier;
    logic [3:0] increase;

    counts_follow = 1'b1;
    for (int i = 0; i < 32; i++) begin
      earlier  = (i == 0) ? 4'd0 : counts[i - 1];
      increase = counts[i] - earlier;
      if (!starts[i] && increase != 4'd0) counts_follow = 1'b0;
      if (starts[i] && (increase == 4'd0 || increase > 4'd8)) counts_follow = 1'b0;
      if (i == 31 && starts[i] && increase != 4'd1) counts_follow = 1'b0;
    end
  endfunction

  // The total corrects a run in byte 31 by up to 7 samples once the next line is loaded.
  function automatic logic total_follows(input logic start_31, input logic [3:0] count_31,
                                         input logic [3:0] total);
    logic [3:0] extra;

    extra         = total - count_31;
    total_follows = start_31 ? extra <= 4'd7 : extra == 4'd0;
  endfunction

  // WINDOW STATE
  logic current;
  logic [1:0] loaded;

  assign current = u_window.current;
  assign loaded  = u_window.loaded;

  // LINE BUFFER SHAPE
  // These hold on every state from reset and make the claim below inductive. The fault run leaves
  // them out, since it needs only a trace.
`ifndef NO_HIT
  always_comb begin
    if (started && u_line_buffer.parsed_valid) begin
      for (int e = 0; e < 3; e++) begin
        assert (u_line_buffer.parsed_start[e][e] && starts_dense(u_line_buffer.parsed_start[e]));
      end
      for (int i = 0; i < 32; i++) begin
        assert (u_line_buffer.parsed_weight[i] != 4'd0 && u_line_buffer.parsed_weight[i] <= 4'd8);
      end
      assert (u_line_buffer.parsed_weight[31] == 4'd1);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : slot_shape
    always_comb begin
      if (started && slot_filled[s]) begin
        for (int e = 0; e < 3; e++) begin
          assert (starts_dense(u_line_buffer.slots[s].starts[32*e +: 32]));
          assert (counts_follow(u_line_buffer.slots[s].starts[32*e +: 32],
                                u_line_buffer.slots[s].counts[128*e +: 128]));
        end
      end
    end
  end

  // RING SHAPE
  for (genvar h = 0; h < 2; h++) begin : half_shape
    logic in_use;

    assign in_use = (loaded != 2'd0 && current == h) || (loaded == 2'd2 && current != h);

    always_comb begin
      if (started && in_use) begin
        assert (starts_dense(u_window.ring_start[h]));
        assert (counts_follow(u_window.ring_start[h], u_window.ring_count[h]));
        assert (total_follows(u_window.ring_start[h][31], u_window.ring_count[h][31],
                              u_window.ring_total[h]));
      end
    end
  end

  // LOOP STATE
  always_comb begin
    if (started) begin
      assert (loaded != 2'd3);
      assert (!u_window.skip || loaded == 2'd0);
    end
  end

`endif

  // FIRST HIT
  // A count below the target can't step past the eight counts that hit, so whatever the pointer,
  // the base and the target, a hit lies within eight starts of the pointer. With starts at most
  // three bytes apart that is byte 55 at the latest. The fault run claims that no hit lies there,
  // which a trace from reset must refute.
`ifdef NO_HIT
  always_comb if (started && loaded == 2'd2) assert (!(|u_window.hit[55:0]));
`else
  always_comb if (started && loaded == 2'd2) assert (|u_window.hit[55:0]);
`endif

endmodule
