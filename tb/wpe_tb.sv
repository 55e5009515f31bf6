`timescale 1ns/1ps

module wpe_tb;

  // CASE FILE LAYOUT
  localparam int SCRIPT_DEPTH   = 16384;
  localparam int SAMPLE_DEPTH   = 16384;
  localparam int PLAYBACK_DEPTH = 256;
  localparam int RB_DEPTH       = 64;

  localparam logic [7:0] OP_FILL         = 8'h01;
  localparam logic [7:0] OP_IDLE         = 8'h02;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_EXPECT       = 8'h04;
  localparam logic [7:0] OP_MASK         = 8'h05;
  localparam logic [7:0] OP_POLL         = 8'h06;
  localparam logic [7:0] OP_CHECK_LAST   = 8'h07;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h08;
  localparam logic [7:0] OP_WAIT_PHASE   = 8'h09;
  localparam logic [7:0] OP_TRIGGER      = 8'h0A;
  localparam logic [7:0] OP_RESET        = 8'h0B;
  localparam logic [7:0] OP_READ_LOST    = 8'h0C;
  localparam logic [7:0] OP_CUT          = 8'h0D;
  localparam logic [7:0] OP_RB_READY     = 8'h0E;
  localparam logic [7:0] OP_END          = 8'h0F;
  localparam logic [7:0] OP_WAIT_COUNT   = 8'h10;
  localparam logic [7:0] OP_SCAN_READ    = 8'h11;

  localparam int F_FIRST      = 0;
  localparam int F_LAST       = 1;
  localparam int F_HOLD       = 2;
  localparam int F_GAPS_OK    = 3;
  localparam int F_LOOP_START = 4;
  localparam int F_LOOP_END   = 5;
  localparam int F_MUST_GAP   = 6;

  localparam int TRIGGER_LATENCY = 4;
  localparam int SOFT_RESET_MIN  = 10;  // write edge to first transfer, two clk_q cycles and a start
  localparam int SOFT_RESET_MAX  = 64;
  localparam int WAIT_LIMIT      = 60000;
  localparam int SCAN_LIMIT      = 200;   // scan_clk cycles for a readback in capture mode

  // PORTS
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
  wire        trig_in;
  wire        smp_valid;
  wire [63:0] smp_data;
  wire [3:0]  smp_marker;
  reg         scan_clk   = 1'b0;
  reg         scan_mode  = 1'b0;
  reg         scan_en    = 1'b0;
  reg  [7:0]  scan_in    = 8'h00;
  wire [7:0]  scan_out;

  reg trig_script = 1'b0;  // triggers of the script
  reg trig_edge   = 1'b0;  // triggers placed on reset edges by the monitor

  assign trig_in = trig_script | trig_edge;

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
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real period_ns = 11.1;
  bit  clk_run   = 1'b1;  // cleared to stop clk_smp low for scan capture

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.1;
    forever #(period_ns / 2.0) clk_smp = clk_run & ~clk_smp;
  end

  initial forever #20 scan_clk = ~scan_clk;

  // CASE DATA
  reg [63:0]  script  [0:SCRIPT_DEPTH-1];
  reg [191:0] samples [0:SAMPLE_DEPTH-1];
  reg [31:0]  params  [0:3];
  int         playback_start [0:PLAYBACK_DEPTH-1];
  int         script_total   = 0;
  int         sample_total   = 0;
  int         playback_total = 0;
  int         watchdog       = 0;
  bit         loaded         = 1'b0;
  bit         trace          = 1'b0;
  string      test_name      = "";

  // SHARED STATE
  int unsigned edge_count = 0;
  int          e0         = 0;
  bit          failed     = 1'b0;

  // fill port
  int  last_transfer_edge = -1;
  bit  word_soft_reset    = 1'b0;
  bit  word_edge_trigger  = 1'b0;
  int  word_class         = 0;
  bit  [3:0] class_phases [0:7];
  bit  [7:0] class_used   = 8'h0;

  // resets
  bit  in_reset          = 1'b1;
  bit  reset_watch       = 1'b0;
  bit  reset_trigger     = 1'b0;
  bit  soft_active       = 1'b0;
  bit  soft_trigger      = 1'b0;
  int  soft_write_edge   = 0;
  int  trig_edge_off     = -1;

  // readback port
  reg [31:0] rb_queue [0:RB_DEPTH-1];
  int  rb_count   = 0;
  int  rb_taken   = 0;
  bit  rb_stalled = 1'b0;
  reg [31:0] rb_held = 32'h0;
  bit  rb_seen    = 1'b0;

  // sample port
  int  sample_index     = 0;
  int  words_seen       = 0;
  int  current_playback = -1;
  int  playback_words   = 0;
  bit  in_playback      = 1'b0;
  int  gap_run          = 0;
  int  gap_total        = 0;
  bit  at_loop_end      = 1'b0;
  int  loop_start       = 0;
  int  loop_count       = 0;
  int  loop_limit       = 0;
  bit  new_seen [0:511];
  bit  trigger_pending  = 1'b0;
  int  trigger_at       = 0;
  bit  trigger_print    = 1'b0;
  int  trigger_phase    = 0;
  int  stretch_first [0:15];
  int  stretch_last  [0:15];
  int  stretch_words [0:15];

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (edge %0d, time %0t)", reason, edge_count, $time);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic int phase_of(input int edge_number);
    int offset;
    offset = (edge_number - e0 - 3) % 4;
    return offset < 0 ? offset + 4 : offset;
  endfunction

  // LOAD
  initial begin
    string base;
    for (int k = 0; k < 8; k++) class_phases[k] = 4'h0;
    for (int k = 0; k < 512; k++) new_seen[k] = 1'b0;
    for (int k = 0; k < 16; k++) begin
      stretch_first[k] = -1;
      stretch_last[k]  = -1;
      stretch_words[k] = 0;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      base = {"tests/cases/", test_name};
      params[0] = 32'h0;
      params[1] = 32'h0;
      params[2] = 32'h0;
      $readmemh({base, ".params.hex"}, params);
      script_total = params[0];
      sample_total = params[1];
      watchdog     = params[2];
      if (script_total == 0 || script_total > SCRIPT_DEPTH || sample_total == 0
          || sample_total > SAMPLE_DEPTH)
        fail({"case files of ", test_name, " missing or too large"});
      $readmemh({base, ".script.hex"}, script, 0, script_total - 1);
      $readmemh({base, ".samples.hex"}, samples, 0, sample_total - 1);
      for (int k = 0; k < sample_total; k++)
        if (samples[k][72 + F_FIRST]) begin
          if (playback_total >= PLAYBACK_DEPTH) fail("too many playbacks");
          playback_start[playback_total] = k;
          playback_total++;
        end
      loaded = 1'b1;
    end
  end

  always @(posedge clk_smp) edge_count <= edge_count + 1;

  // PORT MONITOR
  // Sampled at the falling edge: inputs change a quarter period after the
  // rising edge, so these are the values that the next rising edge takes.
  always @(negedge clk_smp) begin
    int n;
    n = edge_count + 1;
    if (loaded && !failed) begin
      if (watchdog != 0 && n > watchdog)
        fail($sformatf("watchdog after %0d cycles", watchdog));
      if (rst_n === 1'b0) begin
        if (n > 2 && (fill_ready !== 1'b0 || rb_valid !== 1'b0 || smp_valid !== 1'b0))
          fail("fill_ready, rb_valid and smp_valid must be 0 while rst_n is low");
        in_reset   = 1'b1;
        rb_stalled = 1'b0;
        soft_active = 1'b0;
        gap_run    = 0;
      end else begin
        if (in_reset) begin
          in_reset    = 1'b0;
          reset_watch = 1'b1;
          if (n != e0)
            fail($sformatf("bench lost E0 (%0d against %0d)", n, e0));
        end
        check_outputs(n);
      end
    end
  end

  task automatic check_outputs(input int n);
    if (fill_ready !== 1'b0 && fill_ready !== 1'b1) fail("fill_ready is unknown");
    if (rb_valid !== 1'b0 && rb_valid !== 1'b1) fail("rb_valid is unknown");
    if (smp_valid !== 1'b0 && smp_valid !== 1'b1) fail("smp_valid is unknown");

    // reset release
    if (reset_watch) begin
      if (n <= e0 + 15 && fill_ready !== 1'b0)
        fail($sformatf("fill_ready high at E0+%0d, before E0+16", n - e0));
      if (n == e0 + 16) begin
        reset_watch = 1'b0;
        if (fill_valid && fill_ready !== 1'b1)
          fail("first fill word did not transfer at E0+16");
        if (reset_trigger) begin
          trig_edge     = 1'b1;
          trig_edge_off = n + 2;
          reset_trigger = 1'b0;
        end
      end
    end
    if (n == trig_edge_off) begin
      trig_edge     = 1'b0;
      trig_edge_off = -1;
    end

    // soft reset window
    if (soft_active && n > soft_write_edge) begin
      if (fill_ready === 1'b1) begin
        soft_active = 1'b0;
        if (trace) $display("%0d: soft reset written at %0d ends", n, soft_write_edge);
        if (phase_of(n) != 1)
          fail($sformatf("first transfer after a soft reset on clk_q phase %0d, not 1",
                         phase_of(n)));
        if (n - soft_write_edge < SOFT_RESET_MIN)
          fail($sformatf("soft reset over %0d cycles after its write", n - soft_write_edge));
        if (soft_trigger && !fill_valid)
          fail("bench offered no fill word at the end of a soft reset");
        if (soft_trigger) begin
          trig_edge     = 1'b1;
          trig_edge_off = n + 2;
          soft_trigger  = 1'b0;
        end
      end else begin
        // The port registers close at the second edge after the write.
        if (smp_valid !== 1'b0 && n > soft_write_edge + 1)
          fail($sformatf("smp_valid high at the SOFT_RESET write edge + %0d, during the soft reset",
                         n - soft_write_edge));
        if (n - soft_write_edge > SOFT_RESET_MAX)
          fail("soft reset did not end");
        if (soft_trigger && n == soft_write_edge + 2) begin
          trig_edge     = 1'b1;
          trig_edge_off = n + 2;
        end
      end
    end

    // fill transfers
    if (fill_valid && fill_ready === 1'b1) begin
      last_transfer_edge = n;
      if (word_class != 0) begin
        class_used[word_class] = 1'b1;
        class_phases[word_class][phase_of(n)] = 1'b1;
      end
      if (word_soft_reset) begin
        soft_active     = 1'b1;
        soft_write_edge = n;
        soft_trigger    = word_edge_trigger;
      end
    end

    // readback port
    if (rb_valid !== 1'b1 && rb_data !== 32'h0)
      fail("rb_data not 0 while rb_valid is low");
    if (rb_stalled && (rb_valid !== 1'b1 || rb_data !== rb_held))
      fail("readback word changed or dropped while rb_ready was low");
    rb_seen    = rb_valid === 1'b1;
    rb_stalled = rb_valid === 1'b1 && rb_ready !== 1'b1;
    rb_held    = rb_data;
    if (rb_valid === 1'b1 && rb_ready === 1'b1) begin
      if (rb_count - rb_taken >= RB_DEPTH) fail("readback words pile up");
      rb_queue[rb_count % RB_DEPTH] = rb_data;
      rb_count++;
    end

    // sample port
    // A word at the edge after a SOFT_RESET write still belongs to the playback
    // that the write cuts, so it is not compared.
    if (smp_valid === 1'b1) begin
      if (!(soft_active && n == soft_write_edge + 1)) check_word(n);
    end else begin
      if (smp_data !== 64'h0 || smp_marker !== 4'h0)
        fail("smp_data or smp_marker not 0 while smp_valid is low");
      if (in_playback) gap_run++;
    end
  endtask

  function automatic bit word_matches(input reg [191:0] row, input reg [63:0] data,
                                      input reg [3:0] marker);
    bit match;
    match = marker === row[67:64];
    for (int half = 0; half < 2; half++)
      if (data[32*half +: 32] !== row[32*half +: 32]
          && !(row[88 + half] && data[32*half +: 32] === row[128 + 32*half +: 32]))
        match = 1'b0;
    return match;
  endfunction

  task automatic check_word(input int n);
    reg [191:0] row;
    reg [7:0]   flags;
    bit         jumped;
    int         slot;
    int         tag;
    int         latency;
    jumped = 1'b0;
    if (sample_index >= sample_total) begin
      fail($sformatf("unexpected sample word %016h", smp_data));
      return;
    end

    // loop back or go on
    if (at_loop_end) begin
      at_loop_end = 1'b0;
      if (word_matches(samples[loop_start], smp_data, smp_marker)) begin
        loop_count++;
        if (loop_count > loop_limit)
          fail($sformatf("entry kept its old fields for %0d visits", loop_count));
        sample_index = loop_start;
        jumped = 1'b1;
      end
    end
    row   = samples[sample_index];
    flags = row[79:72];
    if (trace) $display("%0d: sample %0d %016h %h", n, sample_index, smp_data, smp_marker);

    // gaps
    if (flags[F_FIRST] && !jumped) begin
      in_playback      = 1'b1;
      gap_total        = 0;
      current_playback++;
      playback_words   = 0;
      loop_count       = 1;
      for (int k = 0; k < 512; k++) new_seen[k] = 1'b0;
    end else if (gap_run > 0) begin
      if (flags[F_GAPS_OK])
        gap_total += gap_run;
      else if (!flags[F_HOLD])
        fail($sformatf("%0d cycles without a word before sample word %0d", gap_run,
                       sample_index));
    end
    gap_run = 0;

    // trigger hold
    if (flags[F_HOLD]) begin
      if (!trigger_pending) begin
        fail($sformatf("held word %0d left without a trigger", sample_index));
      end else begin
        latency = n - trigger_at;
        trigger_pending = 1'b0;
        if (trigger_print)
          $display("FIGURE trigger_latency_phase%0d %0d", phase_of(trigger_at), latency);
        if (trigger_print && phase_of(trigger_at) != trigger_phase)
          fail("trigger left on another clk_q phase than aimed");
        if (latency != TRIGGER_LATENCY)
          fail($sformatf("trigger latency %0d on clk_q phase %0d, expected %0d", latency,
                         phase_of(trigger_at), TRIGGER_LATENCY));
      end
    end

    // data, old or new per bank word
    if (smp_marker !== row[67:64])
      fail($sformatf("sample word %0d: marker %h, expected %h", sample_index, smp_marker,
                     row[67:64]));
    slot = row[87:80];
    for (int half = 0; half < 2; half++) begin
      if (smp_data[32*half +: 32] === row[32*half +: 32]
          && !(row[88 + half] && new_seen[2*slot + half]
               && row[32*half +: 32] !== row[128 + 32*half +: 32])) begin
      end else if (row[88 + half] && smp_data[32*half +: 32] === row[128 + 32*half +: 32]) begin
        new_seen[2*slot + half] = 1'b1;
      end else begin
        fail($sformatf("sample word %0d: %016h, expected %016h", sample_index, smp_data,
                       row[63:0]));
      end
    end

    // figures
    tag = row[71:68];
    if (tag != 0) begin
      if (stretch_first[tag] < 0) stretch_first[tag] = n;
      stretch_last[tag] = n;
      stretch_words[tag]++;
    end

    if (flags[F_LOOP_START] && !jumped) loop_start = sample_index;
    if (flags[F_LOOP_END]) begin
      at_loop_end = 1'b1;
      loop_limit  = row[111:96];
    end
    if (flags[F_LAST]) begin
      in_playback = 1'b0;
      if (flags[F_MUST_GAP]) begin
        if (gap_total == 0)
          fail("no word came late although the rate bound is broken");
        if (gap_total > row[111:96])
          fail($sformatf("%0d cycles without a word, the rate model allows %0d", gap_total,
                         row[111:96]));
        $display("FIGURE late_cycles %0d", gap_total);
      end
    end
    sample_index++;
    words_seen++;
    playback_words++;
  endtask

  // SCRIPT
  task automatic tick();
    @(posedge clk_smp);
    #(period_ns / 4.0);
  endtask

  task automatic fill_word(input reg [23:0] a, input reg [31:0] b);
    int waited;
    fill_valid = 1'b0;
    repeat (a[15:8]) tick();
    fill_valid        = 1'b1;
    fill_data         = b;
    fill_type         = a[1:0];
    fill_last         = a[2];
    word_soft_reset   = a[3];
    word_edge_trigger = a[4];
    word_class        = a[7:5];
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 5000) fail($sformatf("fill word %08h not taken", b));
    end while (last_transfer_edge != edge_count && !failed);
    fill_valid        = 1'b0;
    word_soft_reset   = 1'b0;
    word_edge_trigger = 1'b0;
    word_class        = 0;
  endtask

  task automatic take_readback(input int stall, output reg [31:0] word);
    int waited;
    waited = 0;
    if (stall > 0) begin
      while (!rb_seen && !failed) begin
        tick();
        if (++waited > 2000) fail("no readback word offered");
      end
      repeat (stall) tick();
      rb_ready = 1'b1;
    end
    while (rb_count == rb_taken && !failed) begin
      tick();
      if (++waited > 4000) fail("readback word did not transfer");
    end
    word = rb_queue[rb_taken % RB_DEPTH];
    rb_taken++;
    if (stall > 0) rb_ready = 1'b0;
  endtask

  task automatic next_expect(inout int pc, output reg [31:0] mask, output reg [31:0] value);
    mask = 32'hFFFF_FFFF;
    if (script[pc][63:56] == OP_MASK) begin
      mask = script[pc][31:0];
      pc++;
    end
    if (script[pc][63:56] != OP_EXPECT) fail("case script: expected value missing");
    value = script[pc][31:0];
    pc++;
  endtask

  // SCAN CAPTURE
  // clk_smp stops low and scan_mode changes only while scan_clk is low, so no
  // root sees a short pulse. With scan_en at 0 every register then takes its
  // next state on scan_clk, and a readback must still come back. The task
  // leaves rst_n low, because the phase signals no longer match the dividers.
  task automatic scan_read(input reg [31:0] header, input int words, inout int pc);
    reg [31:0] mask;
    reg [31:0] value;
    int        waited;
    int        taken;
    clk_run = 1'b0;
    wait (clk_smp === 1'b0);
    @(negedge scan_clk);
    scan_mode = 1'b1;
    @(negedge scan_clk);
    fill_valid = 1'b1;
    fill_data  = header;
    fill_type  = 2'd3;
    fill_last  = 1'b1;
    rb_ready   = 1'b1;
    waited     = 0;
    while (fill_ready !== 1'b1 && !failed) begin
      @(negedge scan_clk);
      if (++waited > SCAN_LIMIT) fail("readback request not taken in scan capture mode");
    end
    @(negedge scan_clk);
    fill_valid = 1'b0;
    taken      = 0;
    while (taken < words && !failed) begin
      if (rb_valid === 1'b1) begin
        next_expect(pc, mask, value);
        if ((rb_data & mask) !== value)
          fail($sformatf("scan capture readback of %08h word %0d: %08h, expected %08h", header,
                         taken, rb_data, value));
        taken++;
      end
      @(negedge scan_clk);
      if (++waited > SCAN_LIMIT) fail("no readback in scan capture mode");
    end
    rst_n = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b0;
    clk_run   = 1'b1;
  endtask

  initial begin : main
    int pc;
    reg [63:0] command;
    reg [7:0]  op;
    reg [23:0] a;
    reg [31:0] b;
    reg [31:0] mask;
    reg [31:0] value;
    reg [31:0] word;
    reg [31:0] last_readback;
    reg [31:0] pending_mask;
    int        waited;
    int        stall;
    pc = 0;
    last_readback = 32'h0;
    pending_mask  = 32'hFFFF_FFFF;
    wait (loaded || failed);

    // power-on reset
    repeat (8) tick();
    e0    = edge_count + 1;
    rst_n = 1'b1;

    while (!failed) begin
      if (pc >= script_total) fail("case script ended without END");
      command = script[pc];
      op = command[63:56];
      a  = command[55:32];
      b  = command[31:0];
      pc++;
      if (trace) $display("%0d: command %0d %016h", edge_count, pc - 1, command);
      case (op)
        OP_FILL: fill_word(a, b);

        OP_IDLE: repeat (a) tick();

        OP_READ: begin
          if (rb_count != rb_taken) fail("readback word that nobody asked for");
          stall = a[23:8];
          rb_ready = stall == 0;
          fill_word(24'h7, b);
          for (int k = 0; k < a[7:0]; k++) begin
            next_expect(pc, mask, value);
            take_readback(stall, word);
            last_readback = word;
            if (trace) $display("%0d: readback %08h", edge_count, word);
            if ((word & mask) !== value)
              fail($sformatf("readback of %08h word %0d: %08h, expected %08h under mask %08h",
                             b, k, word, value, mask));
          end
          rb_ready = 1'b1;
        end

        OP_MASK: pending_mask = b;

        OP_CHECK_LAST: begin
          if ((last_readback & pending_mask) !== b)
            fail($sformatf("status %08h, expected %08h under mask %08h", last_readback, b,
                           pending_mask));
          pending_mask = 32'hFFFF_FFFF;
        end

        OP_POLL: begin
          next_expect(pc, mask, value);
          waited = 0;
          do begin
            if (rb_count != rb_taken) fail("readback word that nobody asked for");
            fill_word(24'h7, b);
            take_readback(0, word);
            last_readback = word;
            if (trace) $display("%0d: readback %08h", edge_count, word);
            if (++waited > a) fail($sformatf("status %08h never reached %08h under mask %08h",
                                             word, value, mask));
          end while ((word & mask) !== value && !failed);
        end

        OP_WAIT_SAMPLES: begin
          waited = 0;
          while (sample_index < b && !failed) begin
            tick();
            if (++waited > (a == 0 ? WAIT_LIMIT : a))
              fail($sformatf("sample word %0d did not come", sample_index));
          end
        end

        OP_WAIT_COUNT: begin
          waited = 0;
          while (!(current_playback > b || (current_playback == b && playback_words >= a))
                 && !failed) begin
            tick();
            if (++waited > WAIT_LIMIT) fail("playback stalled");
          end
        end

        OP_WAIT_PHASE: while (phase_of(edge_count + 1) != a[1:0]) tick();

        OP_TRIGGER: begin
          if (trig_script) begin
            trig_script = 1'b0;
            tick();
          end
          trig_script = 1'b1;
          if (a[3]) begin
            trigger_pending = 1'b1;
            trigger_at      = edge_count + 1;
            trigger_print   = a[2];
            trigger_phase   = a[1:0];
          end
          repeat (a[15:8]) tick();
          trig_script = 1'b0;
          tick();
        end

        OP_RESET: begin
          rst_n         = 1'b0;
          fill_valid    = 1'b0;
          reset_trigger = b[0];
          if (a == 0) #(period_ns / 4.0);  // a pulse between two rising edges
          for (int k = 0; k < a; k++) begin
            trig_script = b[0] && k == 1;
            tick();
          end
          trig_script = 1'b0;
          rb_taken    = rb_count;
          e0          = edge_count + 1;
          rst_n       = 1'b1;
        end

        OP_READ_LOST: begin
          rb_ready = 1'b0;
          fill_word(24'h7, b);
          waited = 0;
          while (!rb_seen && !failed) begin
            tick();
            if (++waited > 2000) fail("no readback word offered");
          end
          repeat (a) tick();
        end

        OP_CUT: begin
          if (a + 1 < playback_total) begin
            if (sample_index > playback_start[a + 1]) fail("case script cuts a finished playback");
            sample_index = playback_start[a + 1];
          end else begin
            sample_index = sample_total;
          end
          if (current_playback < int'(a)) current_playback = a;
          in_playback     = 1'b0;
          at_loop_end     = 1'b0;
          gap_run         = 0;
          trigger_pending = 1'b0;
        end

        OP_RB_READY: rb_ready = a[0];

        OP_SCAN_READ: scan_read(b, a[7:0], pc);

        OP_END: begin
          repeat (8) tick();
          if (sample_index != sample_total)
            fail($sformatf("%0d sample words did not come", sample_total - sample_index));
          if (rb_count != rb_taken) fail("readback word that nobody asked for");
          for (int c = 1; c < 8; c++)
            if (class_used[c] && class_phases[c] != 4'hF)
              fail($sformatf("collision class %0d met only clk_q phases %b", c,
                             class_phases[c]));
          if (stretch_words[1] > 0)
            $display("FIGURE raw_samples_per_cycle %0.3f", 4.0 * stretch_words[1]
                     / (stretch_last[1] - stretch_first[1] + 1));
          if (stretch_words[2] > 0)
            $display("FIGURE coded_samples_per_cycle %0.3f", 4.0 * stretch_words[2]
                     / (stretch_last[2] - stretch_first[2] + 1));
          $display("FIGURE cycles %0d", edge_count);
          if (!failed) begin
            $display("BENCH PASS");
            $finish;
          end
        end

        default: fail($sformatf("case script: unknown command %016h", command));
      endcase
    end
  end

endmodule
