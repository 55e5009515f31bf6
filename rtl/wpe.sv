// Bachata-WPE compressed waveform playback engine.
module wpe (
  input  logic        clk_smp,
  input  logic        rst_n,

  input  logic        fill_valid,
  input  logic [31:0] fill_data,
  input  logic [1:0]  fill_type,
  input  logic        fill_last,
  output logic        fill_ready,

  output logic        rb_valid,
  output logic [31:0] rb_data,
  input  logic        rb_ready,

  input  logic        trig_in,

  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic [3:0]  smp_marker,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic       clk_smp_root;
  logic       h_enable;
  logic       q_enable;
  logic       q_follow;
  logic       clk_sram;
  logic       port_enable;
  logic       rst_smp;
  logic       rst_h;
  logic       rst_q;
  logic       soft_smp;
  logic       soft_h;
  logic       soft_q;
  logic [1:0] smp_phase;
  logic       h_phase;
  logic       soft_request;

  wpe_clock_reset u_clock_reset (
    .clk_smp      (clk_smp),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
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

  // FILL PORT
  logic [7:0]       batch_bank_valid;
  logic [7:0][8:0]  batch_bank_line;
  logic [7:0][31:0] batch_bank_data;
  logic             batch_link_valid;
  logic [7:0]       batch_link_entry;
  logic [63:0]      batch_link_data;
  logic             batch_read_valid;
  logic             batch_read_link;
  logic [11:0]      batch_read_address;
  logic             batch_start_valid;
  logic [7:0]       batch_start_entry;
  logic             read_return_valid;
  logic [63:0]      read_return_data;
  logic [7:0]       seq_entry;
  logic             seq_busy;

  // playback status, clk_smp
  logic             playing_end;
  logic             armed;
  logic             wait_trigger;
  logic             underrun;
  logic             trigger_early;

  wpe_fill_parser u_fill_parser (
    .clk                (clk_smp_root),
    .rst                (rst_smp),
    .soft_reset         (soft_smp),
    .port_enable        (port_enable),
    .scan_en            (scan_en),
    .smp_phase          (smp_phase),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_type          (fill_type),
    .fill_last          (fill_last),
    .fill_ready         (fill_ready),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .rb_ready           (rb_ready),
    .soft_request       (soft_request),
    .batch_bank_valid   (batch_bank_valid),
    .batch_bank_line    (batch_bank_line),
    .batch_bank_data    (batch_bank_data),
    .batch_link_valid   (batch_link_valid),
    .batch_link_entry   (batch_link_entry),
    .batch_link_data    (batch_link_data),
    .batch_read_valid   (batch_read_valid),
    .batch_read_link    (batch_read_link),
    .batch_read_address (batch_read_address),
    .batch_start_valid  (batch_start_valid),
    .batch_start_entry  (batch_start_entry),
    .read_return_valid  (read_return_valid),
    .read_return_data   (read_return_data),
    .seq_entry          (seq_entry),
    .playing_end        (playing_end),
    .armed              (armed),
    .wait_trigger       (wait_trigger),
    .underrun           (underrun),
    .trigger_early      (trigger_early)
  );

  // WRITE GATHERER
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_line;
  logic [7:0][31:0] bank_data;
  logic [7:0][31:0] bank_read_data;
  logic [7:0]       bank_retry;
  logic             link_enable;
  logic             link_write;
  logic [7:0]       link_entry;
  logic [63:0]      link_data;
  logic [63:0]      link_read_data;
  logic             link_retry;
  logic             start;
  logic [7:0]       start_entry;
  logic             line_read_next;
  logic [8:0]       line_address_next;
  logic             entry_read;
  logic [7:0]       entry_address;
  logic             entry_read_next;
  logic [7:0]       entry_address_next;
  logic [63:0]      entry_data;

  wpe_write_gather u_write_gather (
    .clk_smp            (clk_smp_root),
    .q_enable           (q_enable),
    .rst                (rst_q),
    .scan_en            (scan_en),
    .batch_bank_valid   (batch_bank_valid),
    .batch_bank_line    (batch_bank_line),
    .batch_bank_data    (batch_bank_data),
    .batch_link_valid   (batch_link_valid),
    .batch_link_entry   (batch_link_entry),
    .batch_link_data    (batch_link_data),
    .batch_read_valid   (batch_read_valid),
    .batch_read_link    (batch_read_link),
    .batch_read_address (batch_read_address),
    .batch_start_valid  (batch_start_valid),
    .batch_start_entry  (batch_start_entry),
    .line_read_next     (line_read_next),
    .line_address_next  (line_address_next),
    .entry_read_next    (entry_read_next),
    .entry_address_next (entry_address_next),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_line          (bank_line),
    .bank_data          (bank_data),
    .bank_read_data     (bank_read_data),
    .bank_retry         (bank_retry),
    .link_enable        (link_enable),
    .link_write         (link_write),
    .link_entry         (link_entry),
    .link_data          (link_data),
    .link_read_data     (link_read_data),
    .link_retry         (link_retry),
    .start              (start),
    .start_entry        (start_entry),
    .read_return_valid  (read_return_valid),
    .read_return_data   (read_return_data)
  );

  // LINK TABLE
  wpe_link_table u_link_table (
    .clk_smp         (clk_smp_root),
    .q_follow        (q_follow),
    .clk_sram        (clk_sram),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .port0_enable    (link_enable),
    .port0_write     (link_write),
    .port0_entry     (link_entry),
    .port0_data      (link_data),
    .port0_read_data (link_read_data),
    .port1_enable    (entry_read),
    .port1_entry     (entry_address),
    .port1_read_data (entry_data)
  );

  // SEQUENCER
  logic        seq_valid;
  logic [8:0]  seq_address;
  logic        seq_first;
  logic        seq_last;
  logic        seq_coded;
  logic [19:0] seq_blocks;
  logic [3:0]  seq_markers;
  logic        seq_trig_wait;
  logic        seq_start;
  logic        seq_last_pass;
  logic        seq_take;
  logic        seq_done;

  wpe_sequencer u_sequencer (
    .clk_smp            (clk_smp_root),
    .q_enable           (q_enable),
    .scan_en            (scan_en),
    .rst                (rst_q),
    .soft_reset         (soft_q),
    .start              (start),
    .start_entry        (start_entry),
    .entry_read         (entry_read),
    .entry_address      (entry_address),
    .entry_read_next    (entry_read_next),
    .entry_address_next (entry_address_next),
    .entry_data         (entry_data),
    .link_retry         (link_retry),
    .link_retry_entry   (link_entry),
    .line_valid         (seq_valid),
    .line_address       (seq_address),
    .line_first         (seq_first),
    .line_last          (seq_last),
    .line_coded         (seq_coded),
    .line_blocks        (seq_blocks),
    .line_markers       (seq_markers),
    .line_trig_wait     (seq_trig_wait),
    .line_start         (seq_start),
    .line_last_pass     (seq_last_pass),
    .line_take          (seq_take),
    .done               (seq_done),
    .seq_entry          (seq_entry),
    .seq_busy           (seq_busy)
  );

  // READ CONTROL
  logic        line_valid;
  logic [2:0]  line_slot;
  logic        line_first;
  logic        line_last;
  logic        line_coded;
  logic [19:0] line_blocks;
  logic [3:0]  line_markers;
  logic        line_trig_wait;
  logic        line_start;
  logic        line_last_pass;
  logic        front_done;
  logic [3:0]  lines_released;

  wpe_read_control u_read_control (
    .clk_smp           (clk_smp_root),
    .q_enable          (q_enable),
    .scan_en           (scan_en),
    .rst               (rst_q),
    .soft_reset        (soft_q),
    .seq_valid         (seq_valid),
    .seq_address       (seq_address),
    .seq_first         (seq_first),
    .seq_last          (seq_last),
    .seq_coded         (seq_coded),
    .seq_blocks        (seq_blocks),
    .seq_markers       (seq_markers),
    .seq_trig_wait     (seq_trig_wait),
    .seq_start         (seq_start),
    .seq_last_pass     (seq_last_pass),
    .seq_done          (seq_done),
    .seq_take          (seq_take),
    .lines_released    (lines_released),
    .bank_retry        (bank_retry),
    .bank_line         (bank_line),
    .line_read_next    (line_read_next),
    .line_address_next (line_address_next),
    .line_valid        (line_valid),
    .line_slot         (line_slot),
    .line_first        (line_first),
    .line_last         (line_last),
    .line_coded        (line_coded),
    .line_blocks       (line_blocks),
    .line_markers      (line_markers),
    .line_trig_wait    (line_trig_wait),
    .line_start        (line_start),
    .line_last_pass    (line_last_pass),
    .front_done        (front_done)
  );

  // STORE BANKS
  logic [255:0] line_data;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    wpe_store_bank u_store_bank (
      .clk_smp           (clk_smp_root),
      .q_enable          (q_enable),
      .q_follow          (q_follow),
      .clk_sram          (clk_sram),
      .rst               (rst_q),
      .soft_reset        (soft_q),
      .scan_en           (scan_en),
      .port0_enable      (bank_enable[b]),
      .port0_write       (bank_write[b]),
      .port0_line        (bank_line[b]),
      .port0_data        (bank_data[b]),
      .port0_read_data   (bank_read_data[b]),
      .line_read_next    (line_read_next),
      .line_address_next (line_address_next),
      .line_data         (line_data[32*b +: 32])
    );
  end

  // PLAYBACK SIDE
  logic        stage_smp_valid;
  logic [63:0] stage_smp_data;
  logic [3:0]  stage_smp_marker;

  localparam int DECODERS = 8;

  // line buffer to window
  logic [2:0]   buffer_read_slot;
  logic [7:0]   buffer_release;
  logic [255:0] buffer_data;
  logic [95:0]  buffer_token_start;
  logic [383:0] buffer_count;
  logic [5:0]   buffer_exit;
  logic         buffer_first;
  logic         buffer_last;
  logic         buffer_coded;
  logic [19:0]  buffer_blocks;
  logic [3:0]   buffer_markers;
  logic         buffer_trig_wait;
  logic         buffer_start;
  logic         buffer_last_pass;
  logic [7:0]   buffer_filled;
  logic [7:0]   buffer_slot_last;
  logic         buffer_full;
  logic         buffer_empty;

  // window to decoders and packer
  logic [DECODERS-1:0]    token_valid;
  logic [24*DECODERS-1:0] token_bytes;
  logic [4*DECODERS-1:0]  token_count;
  logic                   token_raw;
  logic                   group_valid;
  logic                   group_first;
  logic                   group_coded;
  logic [3:0]             group_markers;
  logic                   group_hold_start;
  logic                   group_hold_trigger;
  logic                   group_last;

  // decoders to packer
  logic [8*DECODERS-1:0]  lane_hit;
  logic [DECODERS-1:0]    lane_literal;
  logic [16*DECODERS-1:0] lane_value;

  // packer to FIFO (clk_h to clk_smp)
  logic         transfer_valid;
  logic [127:0] transfer_data;
  logic [3:0]   transfer_markers;
  logic         transfer_hold_start;
  logic         transfer_hold_trigger;
  logic         transfer_last;
  logic         pipe_empty;

  // FIFO to output stage and window
  logic         fifo_pop;
  logic         fifo_valid;
  logic [63:0]  fifo_data;
  logic [3:0]   fifo_marker;
  logic         fifo_hold_start;
  logic         fifo_hold_trigger;
  logic         fifo_last;
  logic         fifo_almost_full;
  logic         fifo_capture_empty;

  // trigger pipe to output stage
  logic         trigger_pulse;

  wpe_line_buffer u_line_buffer (
    .clk_smp            (clk_smp_root),
    .h_enable           (h_enable),
    .rst_h            (rst_h),
    .soft_h           (soft_h),
    .h_phase          (h_phase),
    .scan_en          (scan_en),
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
    .read_slot        (buffer_read_slot),
    .release_slots    (buffer_release),
    .read_data        (buffer_data),
    .read_token_start (buffer_token_start),
    .read_count       (buffer_count),
    .read_exit        (buffer_exit),
    .read_first       (buffer_first),
    .read_last        (buffer_last),
    .read_coded       (buffer_coded),
    .read_blocks      (buffer_blocks),
    .read_markers     (buffer_markers),
    .read_trig_wait   (buffer_trig_wait),
    .read_start       (buffer_start),
    .read_last_pass   (buffer_last_pass),
    .slot_filled      (buffer_filled),
    .slot_last        (buffer_slot_last),
    .full             (buffer_full),
    .empty            (buffer_empty)
  );

  wpe_window #(
    .DECODERS (DECODERS)
  ) u_window (
    .clk_smp              (clk_smp_root),
    .h_enable             (h_enable),
    .rst_h              (rst_h),
    .soft_h             (soft_h),
    .h_phase            (h_phase),
    .scan_en            (scan_en),
    .almost_full        (fifo_almost_full),
    .slot_filled        (buffer_filled),
    .slot_last          (buffer_slot_last),
    .read_slot          (buffer_read_slot),
    .read_data          (buffer_data),
    .read_token_start   (buffer_token_start),
    .read_count         (buffer_count),
    .read_exit          (buffer_exit),
    .read_first         (buffer_first),
    .read_last          (buffer_last),
    .read_coded         (buffer_coded),
    .read_blocks        (buffer_blocks),
    .read_markers       (buffer_markers),
    .read_trig_wait     (buffer_trig_wait),
    .read_start         (buffer_start),
    .read_last_pass     (buffer_last_pass),
    .release_slots      (buffer_release),
    .lines_released     (lines_released),
    .token_valid        (token_valid),
    .token_bytes        (token_bytes),
    .token_count        (token_count),
    .token_raw          (token_raw),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_coded        (group_coded),
    .group_markers      (group_markers),
    .group_hold_start   (group_hold_start),
    .group_hold_trigger (group_hold_trigger),
    .group_last         (group_last)
  );

  for (genvar decoder = 0; decoder < DECODERS; decoder++) begin : gen_decoder
    wpe_token_decoder u_token_decoder (
      .clk_smp        (clk_smp_root),
      .h_enable       (h_enable),
      .rst_h        (rst_h),
      .soft_h       (soft_h),
      .scan_en      (scan_en),
      .token_valid  (token_valid[decoder]),
      .token_raw    (token_raw),
      .token_bytes  (token_bytes[24*decoder +: 24]),
      .token_count  (token_count[4*decoder +: 4]),
      .lane_hit     (lane_hit[8*decoder +: 8]),
      .lane_literal (lane_literal[decoder]),
      .lane_value   (lane_value[16*decoder +: 16])
    );
  end

  wpe_sample_pack #(
    .DECODERS (DECODERS)
  ) u_sample_pack (
    .clk_smp              (clk_smp_root),
    .h_enable             (h_enable),
    .rst_h              (rst_h),
    .soft_h             (soft_h),
    .scan_en            (scan_en),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_coded        (group_coded),
    .group_markers      (group_markers),
    .group_hold_start   (group_hold_start),
    .group_hold_trigger (group_hold_trigger),
    .group_last         (group_last),
    .lane_hit           (lane_hit),
    .lane_literal       (lane_literal),
    .lane_value         (lane_value),
    .transfer_valid         (transfer_valid),
    .transfer_data          (transfer_data),
    .transfer_markers       (transfer_markers),
    .transfer_hold_start    (transfer_hold_start),
    .transfer_hold_trigger  (transfer_hold_trigger),
    .transfer_last          (transfer_last),
    .pipe_empty         (pipe_empty)
  );

  wpe_sample_fifo u_sample_fifo (
    .clk_smp           (clk_smp_root),
    .rst_smp           (rst_smp),
    .soft_smp          (soft_smp),
    .smp_phase         (smp_phase),
    .scan_en           (scan_en),
    .transfer_valid        (transfer_valid),
    .transfer_data         (transfer_data),
    .transfer_markers      (transfer_markers),
    .transfer_hold_start   (transfer_hold_start),
    .transfer_hold_trigger (transfer_hold_trigger),
    .transfer_last         (transfer_last),
    .pop               (fifo_pop),
    .head_valid        (fifo_valid),
    .head_data         (fifo_data),
    .head_marker       (fifo_marker),
    .head_hold_start   (fifo_hold_start),
    .head_hold_trigger (fifo_hold_trigger),
    .head_last         (fifo_last),
    .almost_full       (fifo_almost_full),
    .capture_empty     (fifo_capture_empty)
  );

  wpe_trigger_pipe u_trigger_pipe (
    .clk_smp  (clk_smp_root),
    .rst_smp  (rst_smp),
    .soft_smp (soft_smp),
    .trig_in  (trig_in),
    .trigger  (trigger_pulse)
  );

  wpe_output_stage u_output_stage (
    .clk_smp           (clk_smp_root),
    .rst_smp           (rst_smp),
    .soft_smp          (soft_smp),
    .port_close        (soft_request),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_marker       (fifo_marker),
    .fifo_hold_start   (fifo_hold_start),
    .fifo_hold_trigger (fifo_hold_trigger),
    .fifo_last         (fifo_last),
    .almost_full       (fifo_almost_full),
    .capture_empty     (fifo_capture_empty),
    .pop               (fifo_pop),
    .buffer_full       (buffer_full),
    .buffer_empty      (buffer_empty),
    .pipe_empty        (pipe_empty),
    .front_done        (front_done),
    .trigger           (trigger_pulse),
    .smp_valid         (stage_smp_valid),
    .smp_data          (stage_smp_data),
    .smp_marker        (stage_smp_marker),
    .playing_end       (playing_end),
    .armed             (armed),
    .wait_trigger      (wait_trigger),
    .underrun          (underrun),
    .trigger_early     (trigger_early)
  );

  // SAMPLE PORT
  // The port registers close one cycle after a SOFT_RESET write, and the
  // reset synchronizer closes the port at once when rst_n falls.
  assign smp_valid  = stage_smp_valid & port_enable;
  assign smp_data   = stage_smp_data & {64{port_enable}};
  assign smp_marker = stage_smp_marker & {4{port_enable}};

  // SCAN
  // The chains are stitched in the layout flow.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'd0;

endmodule
