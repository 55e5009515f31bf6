// Walks the link table and presents the line stream of a playback.
module wpe_sequencer (
  input  logic        clk_smp,
  input  logic        q_enable,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        soft_reset,

  input  logic        start,
  input  logic [7:0]  start_entry,

  output logic        entry_read,
  output logic [7:0]  entry_address,
  output logic        entry_read_next,
  output logic [7:0]  entry_address_next,
  input  logic [63:0] entry_data,
  input  logic        link_retry,
  input  logic [7:0]  link_retry_entry,

  output logic        line_valid,
  output logic [8:0]  line_address,
  output logic        line_first,
  output logic        line_last,
  output logic        line_coded,
  output logic [19:0] line_blocks,
  output logic [3:0]  line_markers,
  output logic        line_trig_wait,
  output logic        line_start,
  output logic        line_last_pass,
  input  logic        line_take,

  output logic        done,
  output logic [7:0]  seq_entry,
  output logic        seq_busy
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

  // ENTRY FETCH
  // The fetch register drives port 1 for one cycle, the SRAM takes it on the
  // next edge and the entry appears on entry_data in the cycle after that.
  logic       fetch_data;          // entry_data holds a fetched entry
  logic       fetch_start;         // the fetch in flight is the START entry
  logic       fetch_data_start;
  logic [7:0] fetch_data_index;
  logic       fetch_wait;          // a fetch was held back by a port-0 retry
  logic       fetch_wait_start;
  logic [7:0] fetch_wait_index;

  // fetched entry that waits for the current pass to end
  logic        pending_valid;
  logic        pending_start;
  logic [7:0]  pending_index;
  logic [63:0] pending_data;

  // CURRENT PASS
  logic        current_valid;
  logic [8:0]  current_start_line;
  logic [9:0]  current_count;
  logic [7:0]  current_next;
  logic        current_trig;
  logic        current_stop;
  logic        current_playback_start;
  logic [9:0]  lines_left;
  logic [9:0]  passes_left;
  logic        first_pass;

  // NEXT ENTRY SOURCE
  logic        source_valid;
  logic        source_start;
  logic [7:0]  source_index;
  logic [63:0] source_data;

  assign source_valid = pending_valid | fetch_data;
  assign source_start = pending_valid ? pending_start : fetch_data_start;
  assign source_index = pending_valid ? pending_index : fetch_data_index;
  assign source_data  = pending_valid ? pending_data : entry_data;

  logic [8:0]  source_start_line;
  logic [9:0]  source_count;
  logic [7:0]  source_next;
  logic [3:0]  source_markers;
  logic        source_trig;
  logic [19:0] source_blocks;
  logic [9:0]  source_repeat;
  logic        source_coded;
  logic        source_stop;

  assign source_start_line = source_data[8:0];
  assign source_count      = source_data[18:9];
  assign source_next       = source_data[26:19];
  assign source_markers    = source_data[30:27];
  assign source_trig       = source_data[31];
  assign source_blocks     = source_data[51:32];
  assign source_repeat     = source_data[61:52];
  assign source_coded      = source_data[62];
  assign source_stop       = source_data[63];

  // START WAIT
  // PLAYING falls with the last word, while the last pass may still walk its
  // padding lines. A START in that time waits here, and the pass ends at the
  // next line, since no word of the playback is left to read.
  logic start_waiting;
  logic start_seen;
  logic cut;

  assign start_seen = start | start_waiting;
  assign cut        = start_seen & seq_busy & current_valid;

  always_ff @(posedge clk_q) begin
    if (reset) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= start_seen & seq_busy;
    end
  end

  // PASS STEPS
  logic pass_end;
  logic entry_end;
  logic load_entry;
  logic next_pass;
  logic playback_end;
  logic start_accept;

  assign start_accept = start_seen & ~seq_busy;
  assign pass_end     = current_valid & line_take & (lines_left == 10'd0);
  assign entry_end    = pass_end & (passes_left == 10'd0);
  assign next_pass    = pass_end & (passes_left != 10'd0);
  assign load_entry   = (~current_valid | entry_end) & source_valid;
  assign playback_end = entry_end & current_stop;

  // PREFETCH
  // The next entry is fetched as its predecessor begins the last pass. A pass
  // has at least two lines, which covers the two cycles of the fetch.
  logic       fetch_want;
  logic       fetch_want_start;
  logic [7:0] fetch_want_index;
  logic       fetch_blocked;

  always_comb begin
    fetch_want       = 1'b0;
    fetch_want_start = 1'b0;
    fetch_want_index = 8'd0;
    if (fetch_wait) begin
      fetch_want       = 1'b1;
      fetch_want_start = fetch_wait_start;
      fetch_want_index = fetch_wait_index;
    end else if (start_accept) begin
      fetch_want       = 1'b1;
      fetch_want_start = 1'b1;
      fetch_want_index = start_entry;
    end else if (load_entry && source_repeat == 10'd0 && !source_stop) begin
      fetch_want       = 1'b1;
      fetch_want_index = source_next;
    end else if (next_pass && passes_left == 10'd1 && !current_stop) begin
      fetch_want       = 1'b1;
      fetch_want_index = current_next;
    end
  end

  // A link-table write that was deferred past a read of the same entry lands
  // in this cycle: read the entry one cycle later.
  assign fetch_blocked      = link_retry & (link_retry_entry == fetch_want_index);
  assign entry_read_next    = fetch_want & ~fetch_blocked;
  assign entry_address_next = fetch_want_index;

  always_ff @(posedge clk_q) begin
    if (reset) begin
      entry_read       <= 1'b0;
      fetch_data       <= 1'b0;
      fetch_wait       <= 1'b0;
      fetch_start      <= 1'b0;
      fetch_data_start <= 1'b0;
    end else begin
      entry_read       <= entry_read_next;
      fetch_data       <= entry_read;
      fetch_wait       <= fetch_want & fetch_blocked;
      fetch_start      <= fetch_want_start;
      fetch_data_start <= fetch_start;
    end
  end

  always_ff @(posedge clk_q) begin
    if (fetch_want) begin
      entry_address    <= fetch_want_index;
      fetch_wait_start <= fetch_want_start;
      fetch_wait_index <= fetch_want_index;
    end
    if (entry_read) begin
      fetch_data_index <= entry_address;
    end
  end

  // PENDING ENTRY
  always_ff @(posedge clk_q) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (load_entry) begin
      pending_valid <= 1'b0;
    end else if (fetch_data) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_q) begin
    if (fetch_data && !load_entry) begin
      pending_start <= fetch_data_start;
      pending_index <= fetch_data_index;
      pending_data  <= entry_data;
    end
  end

  // CURRENT PASS
  always_ff @(posedge clk_q) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (load_entry) begin
      current_valid <= 1'b1;
    end else if (entry_end) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (load_entry) begin
      current_start_line     <= source_start_line;
      current_count          <= source_count;
      current_next           <= source_next;
      current_trig           <= source_trig;
      current_stop           <= source_stop;
      current_playback_start <= source_start;
      line_coded             <= source_coded;
      line_blocks            <= source_blocks;
      line_markers           <= source_markers;
      line_address           <= source_start_line;
      lines_left             <= source_count - 10'd1;
      passes_left            <= source_repeat;
      first_pass             <= 1'b1;
      line_first             <= 1'b1;
    end else if (next_pass) begin
      line_address <= current_start_line;
      lines_left   <= current_count - 10'd1;
      passes_left  <= passes_left - 10'd1;
      first_pass   <= 1'b0;
      line_first   <= 1'b1;
    end else if (current_valid && line_take) begin
      line_address <= line_address + 9'd1;
      lines_left   <= cut ? 10'd0 : lines_left - 10'd1;
      line_first   <= 1'b0;
    end else if (cut) begin
      lines_left <= 10'd0;
    end
  end

  assign line_valid     = current_valid;
  assign line_last      = (lines_left == 10'd0);
  assign line_trig_wait = current_trig & first_pass;
  assign line_start     = current_playback_start & first_pass;
  assign line_last_pass = current_stop & (passes_left == 10'd0);

  // STATUS
  always_ff @(posedge clk_q) begin
    if (reset) begin
      seq_busy  <= 1'b0;
      done      <= 1'b0;
      seq_entry <= 8'd0;
    end else begin
      if (start_accept) begin
        seq_busy <= 1'b1;
        done     <= 1'b0;
      end else if (playback_end) begin
        seq_busy <= 1'b0;
        done     <= 1'b1;
      end
      if (load_entry) begin
        seq_entry <= source_index;
      end
    end
  end

endmodule
