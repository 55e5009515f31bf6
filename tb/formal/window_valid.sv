// TASK SWITCHES
// The parse task proves the parse fact on the line buffer alone, and the proof task takes it as
// given.
`ifdef PARSE_TASK
`define WITHOUT_WINDOW
`define PARSE_CHECK assert
`else
`define PARSE_CHECK assume
`endif

module window_valid_proof (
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
  input logic         line_last_pass,
  input logic [2:0]   any_read_slot,
  input logic [7:0]   any_release
);

  // CLOCK
  (* gclk *) logic step;
  logic clk_smp = 1'b0;

  always_ff @(posedge step) clk_smp <= !clk_smp;

  // HUB STAND-IN
  // The phase enable and the resets take any value on every rising edge, as in the hit proof. The
  // hub raises h_phase on every other clk_h edge at most, and the line buffer relies on that to keep
  // a captured line until its parse is stored, so the stand-in never raises it on two in a row.
  logic h_enable;
  logic h_phase;
  logic rst_h;
  logic soft_h;
  logic started = 1'b0;

  always_ff @(posedge clk_smp) begin
    h_enable <= next_h_enable;
    rst_h    <= next_rst_h;
    soft_h   <= next_soft_h;
    if (h_enable) h_phase <= next_h_phase && !h_phase;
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

`ifdef WITHOUT_WINDOW
  assign read_slot     = any_read_slot;
  assign release_slots = any_release;
`else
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
`endif

  // PARSE SHAPE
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

  function automatic logic total_follows(input logic start_31, input logic [3:0] count_31,
                                         input logic [3:0] total);
    logic [3:0] extra;

    extra         = total - count_31;
    total_follows = start_31 ? extra <= 4'd7 : extra == 4'd0;
  endfunction

  function automatic logic [1:0] token_length(input logic [7:0] value, input logic coded);
    if (!coded) begin
      token_length = 2'd2;
    end else if (value[7:6] == 2'b00) begin
      token_length = 2'd1;
    end else if (value[7:6] == 2'b11) begin
      token_length = 2'd3;
    end else begin
      token_length = 2'd2;
    end
  endfunction

  // Every start is followed by the next exactly one token length later.
  function automatic logic parse_follows(input logic [31:0] starts, input logic [255:0] data,
                                         input logic coded);
    logic [1:0] length;

    parse_follows = 1'b1;
    for (int i = 0; i < 32; i++) begin
      length = token_length(data[8*i +: 8], coded);
      if (starts[i]) begin
        for (int j = 1; j < 3; j++) begin
          if (j < length && i + j < 32 && starts[i + j]) parse_follows = 1'b0;
        end
        if (i + length < 32 && !starts[i + length]) parse_follows = 1'b0;
      end
    end
  endfunction

  // bytes that the last token owes to the next line
  function automatic logic [1:0] exit_of(input logic [31:0] starts, input logic [255:0] data,
                                         input logic coded);
    logic [2:0] length;

    exit_of = 2'd0;
    for (int i = 30; i < 32; i++) begin
      length = {1'b0, token_length(data[8*i +: 8], coded)};
      if (starts[i] && i + length > 32) exit_of = 2'(i + length - 32);
    end
  endfunction

  function automatic logic opens_at(input logic [31:0] starts, input logic [1:0] offset);
    case (offset)
      2'd0:    opens_at = starts[0];
      2'd1:    opens_at = starts[1:0] == 2'b10;
      default: opens_at = starts[2:0] == 3'b100;
    endcase
  endfunction

  function automatic logic parse_from(input logic [31:0] starts, input logic [255:0] data,
                                      input logic coded, input logic [1:0] offset,
                                      input logic [1:0] exit);
    parse_from = opens_at(starts, offset) && starts_dense(starts) && parse_follows(starts, data, coded)
                 && exit == exit_of(starts, data, coded);
  endfunction

`ifndef NO_RULE

  // PARSE FACT
  // The parse of whatever the capture register holds.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      `PARSE_CHECK (parse_from(u_line_buffer.token_start[e], u_line_buffer.incoming_data,
                               u_line_buffer.incoming_info[2], 2'(e), u_line_buffer.exit_offset[e]));
    end
  end

`endif

`ifndef WITHOUT_WINDOW

  // The fault run keeps only the pointer check below.
`ifndef NO_RULE

  // HIT PROOF LEMMAS
  // The hit proof shows these for a hub stand-in whose h_phase is free, which allows every trace
  // that this one does, so here they are given.
  always_comb begin
    if (started && u_line_buffer.parsed_valid) begin
      for (int i = 0; i < 32; i++) begin
        assume (u_line_buffer.parsed_weight[i] != 4'd0 && u_line_buffer.parsed_weight[i] <= 4'd8);
      end
      assume (u_line_buffer.parsed_weight[31] == 4'd1);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : slot_counts
    always_comb begin
      if (started && u_line_buffer.slot_filled[s]) begin
        for (int e = 0; e < 3; e++) begin
          assume (starts_dense(u_line_buffer.slots[s].starts[32*e +: 32]));
          assume (counts_follow(u_line_buffer.slots[s].starts[32*e +: 32],
                                u_line_buffer.slots[s].counts[128*e +: 128]));
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : half_counts
    logic in_use;

    assign in_use = (u_window.loaded != 2'd0 && u_window.current == h)
                    || (u_window.loaded == 2'd2 && u_window.current != h);

    always_comb begin
      if (started && in_use) begin
        assume (starts_dense(u_window.ring_start[h]));
        assume (counts_follow(u_window.ring_start[h], u_window.ring_count[h]));
        assume (total_follows(u_window.ring_start[h][31], u_window.ring_count[h][31],
                              u_window.ring_total[h]));
      end
    end
  end

  always_comb begin
    if (started) begin
      assume (u_window.loaded != 2'd3);
      assume (!u_window.skip || u_window.loaded == 2'd0);
    end
  end

  // LINE BUFFER SHAPE
  always_comb begin
    if (started) begin
      assert (!u_line_buffer.incoming_valid || !h_phase);
      assert (!u_line_buffer.parsed_valid || !u_line_buffer.incoming_valid);
    end
  end

  always_comb begin
    if (started && u_line_buffer.parsed_valid) begin
      for (int e = 0; e < 3; e++) begin
        assert (parse_from(u_line_buffer.parsed_start[e], u_line_buffer.incoming_data,
                           u_line_buffer.incoming_info[2], 2'(e), u_line_buffer.parsed_exit[e]));
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : slot_shape
    always_comb begin
      if (started && slot_filled[s]) begin
        for (int e = 0; e < 3; e++) begin
          assert (parse_from(u_line_buffer.slots[s].starts[32*e +: 32], u_line_buffer.slots[s].data,
                             u_line_buffer.slots[s].line_info[2], 2'(e),
                             u_line_buffer.slots[s].exits[2*e +: 2]));
        end
      end
    end
  end

`endif

  // WINDOW STATE
  logic       current;
  logic [1:0] loaded;
  logic [4:0] pointer;
  logic [3:0] base;

  assign current = u_window.current;
  assign loaded  = u_window.loaded;
  assign pointer = u_window.pointer;
  assign base    = u_window.base;

  // LINES THAT OPEN A PASS
  // The ring keeps no first-line flag, so each half's is copied here when it loads.
  logic opens_pass [2];

  for (genvar h = 0; h < 2; h++) begin : opens
    always_ff @(posedge clk_smp) if (h_enable && u_window.halves[h].half_load) opens_pass[h] <= read_first;
  end

  // SEGMENT RULES
  // A valid coded segment reaches its sample count within its lines, and no token runs past its
  // last line. Every group but the last of a pass therefore ends on a token inside the pass, and
  // the line after the pass's last line opens the next pass. The window must then never take a
  // group that is not its pass's last on a token that runs from the current line into a line that
  // opens a pass. A raw pass can't do that, because its tokens are two bytes from byte 0.
  logic rule_broken;

  assign rule_broken = u_window.go && !u_window.rest_big && !u_window.pass_end
                       && |(u_window.end_select[31:0] & u_window.spill[31:0]) && opens_pass[!current];

`ifndef NO_RULE
  always_comb if (started) assume (!rule_broken);

  // RING SHAPE
  logic [1:0] exit_current;
  logic [1:0] exit_other;

  assign exit_current = exit_of(u_window.ring_start[current], u_window.ring_data[current],
                                u_window.ring_coded[current]);
  assign exit_other   = exit_of(u_window.ring_start[!current], u_window.ring_data[!current],
                                u_window.ring_coded[!current]);

  for (genvar h = 0; h < 2; h++) begin : half_shape
    always_comb begin
      if (started && half_counts[h].in_use) begin
        assert (parse_follows(u_window.ring_start[h], u_window.ring_data[h], u_window.ring_coded[h]));
      end
    end
  end

  // The line after the current one is parsed from where the current line's last token ends,
  // unless it opens a pass.
  always_comb begin
    if (started) begin
      if (loaded == 2'd1) assert (u_window.entry_next == exit_current);
      if (loaded == 2'd2) assert (u_window.entry_next == exit_other);
      if (loaded == 2'd2 && !opens_pass[!current]) assert (opens_at(u_window.ring_start[!current], exit_current));
    end
  end

`endif

  // LOOP STATE
  // The pointer is a token start of the current line, or byte 0, and the base is the count before
  // it. The fault run drops the rule and keeps only the pointer check, which a group that ends on a
  // token running into a new pass must break.
  logic [3:0] count_before;

  assign count_before = (pointer == 5'd0) ? 4'd0 : u_window.ring_count[current][pointer - 5'd1];

  always_comb begin
    if (started) begin
`ifndef NO_RULE
      if (loaded == 2'd0) assert (pointer == 5'd0 && base == 4'd0);
      if (loaded != 2'd0) assert (base == count_before);
`endif
      if (loaded != 2'd0 && pointer != 5'd0) assert (u_window.ring_start[current][pointer]);
    end
  end

  // LAST GROUP END
  // The first start from the pointer is at byte 31 at the latest, and its count lies at most 7
  // below the target, so the eighth start hits at the latest, at byte 52.
`ifndef NO_RULE
  always_comb if (started && loaded != 2'd0) assert (u_window.end_select[63:53] == 11'd0);
`endif

`endif

endmodule
