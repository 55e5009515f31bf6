// Decode window: two-line ring, group boundary loop and token hand-out to the decoders.
module wpe_window #(
  parameter int DECODERS = 8
) (
  input  logic         clk_smp,
  input  logic         h_enable,
  input  logic         rst_h,
  input  logic         soft_h,
  input  logic         h_phase,
  input  logic         scan_en,
  input  logic         almost_full,

  // LINE BUFFER
  input  logic [7:0]   slot_filled,
  input  logic [7:0]   slot_last,
  output logic [2:0]   read_slot,
  input  logic [255:0] read_data,
  input  logic [95:0]  read_token_start,
  input  logic [383:0] read_count,
  input  logic [5:0]   read_exit,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_coded,
  input  logic [19:0]  read_blocks,
  input  logic [3:0]   read_markers,
  input  logic         read_trig_wait,
  input  logic         read_start,
  input  logic         read_last_pass,
  output logic [7:0]   release_slots,
  output logic [3:0]   lines_released,

  // DECODERS
  output logic [DECODERS-1:0]    token_valid,
  output logic [24*DECODERS-1:0] token_bytes,   // first byte lowest
  output logic [4*DECODERS-1:0]  token_count,   // running count at the token less the group target
  output logic                   token_raw,

  // GROUP TAGS
  output logic         group_valid,
  output logic         group_first,
  output logic         group_coded,
  output logic [3:0]   group_markers,
  output logic         group_hold_start,
  output logic         group_hold_trigger,
  output logic         group_last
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
    $fatal(1, "wpe_window: DECODERS must be 8, one decoder for each sample of a group");
  end

  logic reset;
  assign reset = rst_h | soft_h;

  // RING
  // A line sits in the half given by bit 0 of its slot, so the slot order
  // alone says which half is current and which half loads next.
  logic [255:0]     ring_data [2];
  logic [31:0]      ring_start [2];
  logic [31:0][3:0] ring_count [2];
  logic [3:0]       ring_total [2];       // count at byte 31 with a split run corrected
  logic             ring_last [2];
  logic             ring_coded [2];
  logic [19:0]      ring_blocks [2];
  logic [3:0]       ring_markers [2];
  logic             ring_trig_wait [2];
  logic             ring_start_pass [2];
  logic             ring_last_pass [2];

  // LOOP STATE
  logic [2:0]  current_slot;
  logic [1:0]  loaded;                    // lines of the ring in use from current_slot on
  logic [4:0]  pointer;
  logic [3:0]  base;                      // count before the pointer
  logic [2:0]  rest_low;                  // run samples owed to the next group
  logic        rest_big;                  // the next group is all run
  logic        rest_pending;              // rest_groups still to be taken from the group register
  logic [10:0] rest_groups;
  logic        skip;                      // dropping padding lines up to the end of a pass
  logic        pass_open;
  logic        pass_spent;                // the pass's last line is already released
  logic        pass_coded;
  logic        pass_last_pass;
  logic [20:0] groups_left;
  logic [1:0]  entry_next;
  logic        stop;
  logic [3:0]  released;
  logic [2:0]  release_held;               // releases of a clk_h edge that is also a clk_q edge

  logic current;
  logic current_valid;
  logic other_valid;
  logic [2:0] next_load;

  assign current       = current_slot[0];
  assign current_valid = loaded != 2'd0;
  assign other_valid   = loaded == 2'd2;
  assign next_load     = current_slot + {1'b0, loaded};

  // WINDOW VIEW
  // Positions 0 to 31 are the current line and 32 to 63 the line after it.
  logic [63:0][7:0] view_byte;
  logic [63:0]      view_start;
  logic [63:0][3:0] view_count;
  logic [63:0]      view_coded;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      view_byte[i]       = ring_data[current][8*i +: 8];
      view_byte[32 + i]  = ring_data[~current][8*i +: 8];
      view_start[i]      = ring_start[current][i];
      view_start[32 + i] = ring_start[~current][i];
      view_count[i]      = ring_count[current][i];
      view_count[32 + i] = ring_count[~current][i];
      view_coded[i]      = ring_coded[current];
      view_coded[32 + i] = ring_coded[~current];
    end
    view_count[31] = ring_total[current];
    view_count[63] = ring_total[~current];
  end

  // GROUP TARGETS
  logic [3:0] target_current;
  logic [3:0] target_other;

  assign target_current = base + 4'd8 - {1'b0, rest_low};
  assign target_other   = target_current - ring_total[current];

  // POSITION TERMS
  logic [63:0]      hit;
  logic [63:0][6:0] after;                // position after the token
  logic [63:0][3:0] base_after;
  logic [63:0][2:0] over;                 // samples of the token past the target
  logic [63:0][2:0] run_low;
  logic [63:0]      run_high;
  logic [63:0]      spill;

  always_comb begin : terms
    logic [7:0]  first_byte;
    logic [7:0]  second_byte;
    logic [13:0] run_length;
    logic [1:0]  length;
    logic        run;
    logic [5:0]  token_end;
    logic [3:0]  difference;
    logic        in_range;

    for (int n = 0; n < 64; n++) begin
      first_byte  = view_byte[n];
      second_byte = view_byte[(n + 1) % 64];
      run_length  = {first_byte[5:0], second_byte};
      run         = view_coded[n] && first_byte[7:6] == 2'b10;

      if (!view_coded[n]) begin
        length = 2'd2;
      end else if (first_byte[7:6] == 2'b00) begin
        length = 2'd1;
      end else if (first_byte[7:6] == 2'b11) begin
        length = 2'd3;
      end else begin
        length = 2'd2;
      end

      token_end = 6'(n % 32) + {4'd0, length};
      after[n]  = 7'(n) + {5'd0, length};
      spill[n]  = token_end > 6'd32;

      if (n < 32 && token_end >= 6'd32) begin
        base_after[n] = 4'd0;
      end else begin
        base_after[n] = view_count[n];
      end

      if (n < 32) begin
        difference = view_count[n] - target_current;
        in_range   = n >= 32'(pointer);
      end else begin
        difference = view_count[n] - target_other;
        in_range   = other_valid;
      end
      hit[n]  = in_range && !difference[3];
      over[n] = difference[2:0];

      if (run && run_length >= 14'd8) begin
        run_low[n] = run_length[2:0] + 3'd1;
      end else begin
        run_low[n] = 3'd0;
      end
      run_high[n] = run && run_length >= 14'd15;
    end
  end

  // FIRST HIT
  logic [63:0] earlier_hit;
  logic [63:0] end_select;
  logic        found;

  always_comb begin : first_hit
    logic [63:0] seen;

    seen = hit;
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < 64; n++) begin
        if (((n >> level) & 1) == 1) begin
          seen[n] = seen[n] | seen[(n & ~((2 << level) - 1)) | ((1 << level) - 1)];
        end
      end
    end
    earlier_hit[0] = 1'b0;
    for (int n = 1; n < 64; n++) begin
      earlier_hit[n] = seen[n - 1];
    end
    found = seen[63];
  end

  assign end_select = hit & ~earlier_hit;

  // SELECTED TOKEN
  logic [6:0] end_after;
  logic [3:0] end_base;
  logic [2:0] end_over;
  logic [2:0] end_run_low;
  logic       end_run_high;
  logic       end_spill;

  always_comb begin
    end_after    = 7'd0;
    end_base     = 4'd0;
    end_over     = 3'd0;
    end_run_low  = 3'd0;
    end_run_high = 1'b0;
    end_spill    = 1'b0;
    for (int n = 0; n < 64; n++) begin
      end_after    = end_after | (after[n] & {7{end_select[n]}});
      end_base     = end_base | (base_after[n] & {4{end_select[n]}});
      end_over     = end_over | (over[n] & {3{end_select[n]}});
      end_run_low  = end_run_low | (run_low[n] & {3{end_select[n]}});
      end_run_high = end_run_high | (run_high[n] & end_select[n]);
      end_spill    = end_spill | (spill[n] & end_select[n]);
    end
  end

  // GROUP DECISION
  logic       pass_end;
  logic       token_ready;
  logic       go;
  logic       crossing;
  logic [3:0] rest_sum;

  // A run that ends on the last byte of a pass's last line releases that line
  // with its token. The groups that it still fills read no byte, so they go
  // without a line, and take their fields from the pass.
  assign pass_end    = pass_open && (pass_coded ? groups_left == 21'd1 : ring_last[current] && pointer[4]);
  assign token_ready = found && (!end_spill || other_valid);
  assign go          = !skip && !stop && (current_valid ? (rest_big || token_ready) : (rest_big && pass_spent));
  assign crossing    = !rest_big && end_after[5];
  assign rest_sum    = {1'b0, end_run_low} + {1'b0, end_over};

  // PASS END CASES
  // The next pass starts at the current line when a run that ends the pass
  // has already carried the pointer past the last line. Otherwise it starts
  // after the current line, after the other line, or one line further.
  // Deeper padding is dropped one line a cycle.
  logic jump_here;
  logic jump_next;
  logic jump_other;
  logic jump_beyond;

  assign jump_here   = pass_spent;
  assign jump_next   = !jump_here && ring_last[current];
  assign jump_other  = !jump_here && !jump_next && other_valid && ring_last[~current];
  assign jump_beyond = !jump_here && !jump_next && !jump_other && other_valid && slot_filled[next_load] && slot_last[next_load];

  // SLOT FLOW
  logic [2:0] slot_after;
  logic [1:0] loaded_after;
  logic       skip_after;
  logic [7:0] release_now;
  logic [2:0] release_count;
  logic       load;
  logic [2:0] load_slot;
  logic       skip_release;

  always_comb begin
    if (skip) begin
      load_slot = current_slot + 3'd1;
    end else if (pass_end && jump_beyond) begin
      load_slot = next_load + 3'd1;
    end else begin
      load_slot = next_load;
    end
  end

  assign skip_release = skip && slot_filled[current_slot];

  always_comb begin
    slot_after    = current_slot;
    loaded_after  = loaded;
    skip_after    = skip;
    release_now   = 8'd0;
    release_count = 3'd0;

    if (skip_release) begin
      slot_after                = current_slot + 3'd1;
      release_now[current_slot] = 1'b1;
      release_count             = 3'd1;
      if (slot_last[current_slot]) begin
        skip_after = 1'b0;
      end
    end else if (go && pass_end && !jump_here) begin
      release_now[current_slot] = 1'b1;
      release_count             = 3'd1;
      if (jump_next) begin
        slot_after   = current_slot + 3'd1;
        loaded_after = loaded - 2'd1;
      end else if (jump_other) begin
        slot_after                       = current_slot + 3'd2;
        loaded_after                     = 2'd0;
        release_now[current_slot + 3'd1] = 1'b1;
        release_count                    = 3'd2;
      end else if (jump_beyond) begin
        slot_after                       = current_slot + 3'd3;
        loaded_after                     = 2'd0;
        release_now[current_slot + 3'd1] = 1'b1;
        release_now[current_slot + 3'd2] = 1'b1;
        release_count                    = 3'd3;
      end else begin
        slot_after   = next_load;
        loaded_after = 2'd0;
        skip_after   = 1'b1;
        if (other_valid) begin
          release_now[current_slot + 3'd1] = 1'b1;
          release_count                    = 3'd2;
        end
      end
    end else if (go && crossing) begin
      slot_after                = current_slot + 3'd1;
      loaded_after              = loaded - 2'd1;
      release_now[current_slot] = 1'b1;
      release_count             = 3'd1;
    end
  end

  assign load          = !skip_after && loaded_after != 2'd2 && slot_filled[load_slot];
  assign read_slot     = load_slot;
  assign release_slots = release_now;

  // LOAD OFFSET
  logic [1:0]       load_offset;
  logic [31:0]      load_start;
  logic [31:0][3:0] load_count;
  logic [1:0]       load_exit;

  assign load_offset = read_first ? 2'd0 : entry_next;

  always_comb begin
    case (load_offset)
      2'd1: begin
        load_start = read_token_start[63:32];
        load_count = read_count[255:128];
        load_exit  = read_exit[3:2];
      end
      2'd2: begin
        load_start = read_token_start[95:64];
        load_count = read_count[383:256];
        load_exit  = read_exit[5:4];
      end
      default: begin
        load_start = read_token_start[31:0];
        load_count = read_count[127:0];
        load_exit  = read_exit[1:0];
      end
    endcase
  end

  // RING HALVES
  for (genvar half = 0; half < 2; half++) begin : halves
    logic             half_load;
    logic             half_clk;
    logic [255:0]     data;
    logic [31:0]      starts;
    logic [31:0][3:0] counts;
    logic [3:0]       total;
    logic [19:0]      blocks;
    logic [3:0]       markers;
    logic [4:0]       flags;
    logic [7:0]       last_byte;
    logic [7:0]       incoming_first;
    logic [2:0]       correction;

    assign half_load = load && load_slot[0] == half;

    wpe_phase_gate u_half_gate (
      .clk         (clk_smp),
      .enable      (half_load),
      .phase       (h_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      data    <= read_data;
      starts  <= load_start;
      counts  <= load_count;
      blocks  <= read_blocks;
      markers <= read_markers;
      flags   <= {read_last_pass, read_start, read_trig_wait, read_coded, read_last};
    end

    assign ring_data[half]       = data;
    assign ring_start[half]      = starts;
    assign ring_count[half]      = counts;
    assign ring_total[half]      = total;
    assign ring_blocks[half]     = blocks;
    assign ring_markers[half]    = markers;
    assign ring_last[half]       = flags[0];
    assign ring_coded[half]      = flags[1];
    assign ring_trig_wait[half]  = flags[2];
    assign ring_start_pass[half] = flags[3];
    assign ring_last_pass[half]  = flags[4];

    // split run correction
    // A run that starts in byte 31 takes its count from byte 0 of the next
    // line. Its true weight is added to the line total when that line loads.
    assign last_byte      = ring_data[half][255:248];
    assign incoming_first = read_data[7:0];

    always_comb begin
      correction = 3'd0;
      if (ring_coded[half] && ring_start[half][31] && last_byte[7:6] == 2'b10) begin
        if (last_byte[5:0] != 6'd0 || incoming_first[7:3] != 5'd0) begin
          correction = 3'd7;
        end else begin
          correction = incoming_first[2:0];
        end
      end
    end

    always_ff @(posedge clk_h) begin
      if (half_load) begin
        total <= load_count[31];
      end else if (load) begin
        total <= counts[31] + {1'b0, correction};
      end
    end
  end

  // GROUP REGISTER
  // The group register holds the 24 bytes from the pointer on, so that the
  // ring can reload in the same edge. It is written only when a group is taken.
  logic [23:0][7:0] shift_byte;
  logic [23:0]      shift_start;
  logic [23:0][3:0] shift_count;
  logic [23:0]      shift_end;

  always_comb begin : align
    logic [38:0][13:0] shifted16;
    logic [30:0][13:0] shifted8;
    logic [26:0][13:0] shifted4;
    logic [24:0][13:0] shifted2;
    logic [23:0][13:0] shifted1;
    logic [54:0][13:0] fields;

    for (int n = 0; n < 55; n++) begin
      fields[n] = {end_select[n], view_count[n], view_start[n], view_byte[n]};
    end
    for (int n = 0; n < 39; n++) begin
      shifted16[n] = pointer[4] ? fields[n + 16] : fields[n];
    end
    for (int n = 0; n < 31; n++) begin
      shifted8[n] = pointer[3] ? shifted16[n + 8] : shifted16[n];
    end
    for (int n = 0; n < 27; n++) begin
      shifted4[n] = pointer[2] ? shifted8[n + 4] : shifted8[n];
    end
    for (int n = 0; n < 25; n++) begin
      shifted2[n] = pointer[1] ? shifted4[n + 2] : shifted4[n];
    end
    for (int n = 0; n < 24; n++) begin
      shifted1[n] = pointer[0] ? shifted2[n + 1] : shifted2[n];
    end
    for (int n = 0; n < 24; n++) begin
      shift_byte[n]  = shifted1[n][7:0];
      shift_start[n] = shifted1[n][8];
      shift_count[n] = shifted1[n][12:9];
      shift_end[n]   = shifted1[n][13] && !rest_big;
    end
  end

  logic             group_clk;
  logic [23:0][7:0] held_byte;
  logic [23:0]      held_start;
  logic [23:0][3:0] held_count;
  logic [23:0]      held_end;
  logic [4:0]       held_pointer;
  logic [3:0]       held_target_current;
  logic [3:0]       held_target_other;
  logic [2:0]       held_over;
  logic             held_raw;

  wpe_phase_gate u_group_gate (
    .clk         (clk_smp),
    .enable      (go),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    held_byte           <= shift_byte;
    held_start          <= shift_start;
    held_count          <= shift_count;
    held_end            <= shift_end;
    held_pointer        <= pointer;
    held_target_current <= target_current;
    held_target_other   <= target_other;
    held_over           <= end_over;
    held_raw            <= pass_open ? !pass_coded : !ring_coded[current];
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      group_valid        <= 1'b0;
      group_first        <= 1'b0;
      group_coded        <= 1'b0;
      group_markers      <= 4'd0;
      group_hold_start   <= 1'b0;
      group_hold_trigger <= 1'b0;
      group_last         <= 1'b0;
    end else begin
      group_valid        <= go;
      group_first        <= go && !pass_open;
      group_coded        <= pass_open ? pass_coded : ring_coded[current];
      group_markers      <= (go && !pass_open) ? ring_markers[current] : 4'd0;
      group_hold_start   <= go && !pass_open && ring_start_pass[current];
      group_hold_trigger <= go && !pass_open && ring_trig_wait[current];
      group_last         <= go && pass_end && pass_last_pass;
    end
  end

  // RUN CONTINUATION
  // Only the low bits of a long run's rest are known in the loop cycle. The
  // whole groups it still covers come from the group register a cycle later.
  logic [10:0] rest_groups_now;
  logic [13:0] rest_from_group;

  always_comb begin
    rest_from_group = 14'd0;
    for (int n = 0; n < 23; n++) begin
      if (held_end[n]) begin
        rest_from_group = rest_from_group | {held_byte[n][5:0], held_byte[n + 1]};
      end
    end
    rest_from_group = rest_from_group - 14'd7 + {11'd0, held_over};
  end

  assign rest_groups_now = rest_pending ? rest_from_group[13:3] : rest_groups;

  // TOKEN HAND-OUT
  // Token t of the group goes to decoder t. It starts between bytes t and 3t.
  logic [21:0]      member;
  logic [21:0][2:0] ordinal;
  logic [21:0][3:0] token_offset;

  always_comb begin : hand_out
    logic [21:0]      ends_seen;
    logic [21:0]      end_before;
    logic [21:0][2:0] counted;

    ends_seen = held_end[21:0];
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 22; j++) begin
        if (((j >> level) & 1) == 1) begin
          ends_seen[j] = ends_seen[j] | ends_seen[(j & ~((2 << level) - 1)) | ((1 << level) - 1)];
        end
      end
    end

    end_before[0] = 1'b0;
    for (int j = 1; j < 22; j++) begin
      end_before[j] = ends_seen[j - 1];
    end

    for (int j = 0; j < 22; j++) begin
      counted[j] = {2'd0, held_start[j]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 22; j++) begin
        if (((j >> level) & 1) == 1) begin
          counted[j] = counted[j] + counted[(j & ~((2 << level) - 1)) | ((1 << level) - 1)];
        end
      end
    end
    ordinal[0] = 3'd0;
    for (int j = 1; j < 22; j++) begin
      ordinal[j] = counted[j - 1];
    end

    for (int j = 0; j < 22; j++) begin
      member[j] = group_valid && held_start[j] && !end_before[j] && |held_end;
      if (32'(held_pointer) + j < 32) begin
        token_offset[j] = held_count[j] - held_target_current;
      end else begin
        token_offset[j] = held_count[j] - held_target_other;
      end
    end
  end

  always_comb begin
    token_valid = '0;
    token_bytes = '0;
    token_count = '0;
    for (int t = 0; t < DECODERS; t++) begin
      for (int j = t; j <= 3 * t && j < 22; j++) begin
        if (member[j] && ordinal[j] == 3'(t)) begin
          token_valid[t]          = 1'b1;
          token_bytes[24*t +: 24] = {held_byte[j + 2], held_byte[j + 1], held_byte[j]};
          token_count[4*t +: 4]   = token_offset[j];
        end
      end
    end
  end

  assign token_raw = held_raw;

  // STATE UPDATE
  always_ff @(posedge clk_h) begin
    if (reset) begin
      current_slot   <= 3'd0;
      loaded         <= 2'd0;
      pointer        <= 5'd0;
      base           <= 4'd0;
      rest_low       <= 3'd0;
      rest_big       <= 1'b0;
      rest_pending   <= 1'b0;
      rest_groups    <= 11'd0;
      skip           <= 1'b0;
      pass_open      <= 1'b0;
      pass_spent     <= 1'b0;
      pass_coded     <= 1'b0;
      pass_last_pass <= 1'b0;
      groups_left    <= 21'd0;
      entry_next     <= 2'd0;
      stop           <= 1'b0;
      released       <= 4'd0;
      release_held   <= 3'd0;
    end else begin
      stop         <= almost_full;
      current_slot <= slot_after;
      loaded       <= loaded_after + {1'b0, load};
      skip         <= skip_after;

      // The count only changes on the clk_h edges between clk_q edges. Releases
      // on an edge that is also a clk_q edge wait one clk_h cycle, since read
      // control would not see them before its next edge in any case, so that no
      // simulation order at the shared edge can show them early.
      if (h_phase) begin
        release_held <= release_count;
      end else begin
        released     <= released + {1'b0, release_held} + {1'b0, release_count};
        release_held <= 3'd0;
      end

      if (load) begin
        entry_next <= load_exit;
      end

      rest_pending <= 1'b0;
      if (rest_pending) begin
        rest_groups <= rest_groups_now;
      end

      if (go) begin
        if (!pass_open) begin
          pass_coded     <= ring_coded[current];
          pass_last_pass <= ring_last_pass[current];
          groups_left    <= {ring_blocks[current], 1'b0} - 21'd1;
        end else begin
          groups_left <= groups_left - 21'd1;
        end

        if (pass_end) begin
          pass_open  <= 1'b0;
          pass_spent <= 1'b0;
          pointer    <= 5'd0;
          base       <= 4'd0;
          rest_low   <= 3'd0;
          rest_big   <= 1'b0;
        end else if (rest_big) begin
          pass_open   <= 1'b1;
          rest_groups <= rest_groups_now - 11'd1;
          rest_big    <= rest_groups_now >= 11'd2;
        end else begin
          pass_open    <= 1'b1;
          pass_spent   <= crossing && ring_last[current];
          pointer      <= end_after[4:0];
          base         <= end_base;
          rest_low     <= rest_sum[2:0];
          rest_big     <= end_run_high || rest_sum[3];
          rest_pending <= end_run_high || rest_sum[3];
        end
      end
    end
  end

  assign lines_released = released;

endmodule
