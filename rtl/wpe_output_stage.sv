// Output stage: start and trigger holds, arming and the east port registers.
module wpe_output_stage (
  input  logic        clk_smp,
  input  logic        rst_smp,
  input  logic        soft_smp,
  input  logic        port_close,         // SOFT_RESET written, soft reset not yet here

  // SAMPLE FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic [3:0]  fifo_marker,
  input  logic        fifo_hold_start,
  input  logic        fifo_hold_trigger,
  input  logic        fifo_last,
  input  logic        almost_full,
  input  logic        capture_empty,
  output logic        pop,

  // ARMING INPUTS
  input  logic        buffer_full,        // clk_h, all eight slots hold lines
  input  logic        buffer_empty,       // clk_h
  input  logic        pipe_empty,         // clk_h
  input  logic        front_done,         // clk_q
  input  logic        trigger,

  // EAST PORT
  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic [3:0]  smp_marker,

  // STATUS
  output logic        playing_end,
  output logic        armed,
  output logic        wait_trigger,
  output logic        underrun,
  output logic        trigger_early
);

  logic reset;
  assign reset = rst_smp | soft_smp;

  // HELD WORD
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_marker;
  logic        word_first;                // first word of a playback
  logic        word_last;
  logic        start_pending;
  logic        trigger_pending;
  logic        between;                   // first word of the playback sent, last not yet

  logic send;
  logic ready;
  logic drained;

  assign send = word_valid && !start_pending && !trigger_pending;
  assign pop  = fifo_valid && (!word_valid || send);

  // ARMING
  // With the front finished, a FIFO stopped at almost-full is as ready as a
  // full line buffer, because no more lines will arrive for it.
  assign drained = front_done && buffer_empty && pipe_empty && capture_empty;
  assign ready   = (almost_full && (buffer_full || front_done)) || drained;

  // The pop that brings a held word in takes the FIFO below almost-full, and
  // the pipeline refills it in the cycles after. Once armed, the block stays
  // armed until the held word goes, so that a trigger is not taken as early.

  // NEXT STATE
  logic word_valid_next;
  logic start_pending_next;
  logic trigger_pending_next;

  always_comb begin
    word_valid_next      = word_valid;
    start_pending_next   = start_pending && !armed;
    trigger_pending_next = trigger_pending && !(armed && trigger);
    if (pop) begin
      word_valid_next      = 1'b1;
      start_pending_next   = fifo_hold_start;
      trigger_pending_next = fifo_hold_trigger;
    end else if (send) begin
      word_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (pop) begin
      word_data   <= fifo_data;
      word_marker <= fifo_marker;
      word_first  <= fifo_hold_start;
      word_last   <= fifo_last;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      word_valid      <= 1'b0;
      start_pending   <= 1'b0;
      trigger_pending <= 1'b0;
      between         <= 1'b0;
      armed           <= 1'b0;
      wait_trigger    <= 1'b0;
      underrun        <= 1'b0;
      trigger_early   <= 1'b0;
      playing_end     <= 1'b0;
      smp_valid       <= 1'b0;
      smp_data        <= 64'd0;
      smp_marker      <= 4'd0;
    end else begin
      word_valid      <= word_valid_next;
      start_pending   <= start_pending_next;
      trigger_pending <= trigger_pending_next;
      armed           <= word_valid_next && (start_pending_next || trigger_pending_next) && (ready || armed);
      wait_trigger    <= word_valid_next && trigger_pending_next;
      playing_end     <= send && word_last;

      if (send && word_first) begin
        between <= 1'b1;
      end else if (send && word_last) begin
        between <= 1'b0;
      end

      if (between && !send && !wait_trigger) begin
        underrun <= 1'b1;
      end
      if (trigger && wait_trigger && !armed) begin
        trigger_early <= 1'b1;
      end

      // port registers
      smp_valid  <= send && !port_close;
      smp_data   <= send && !port_close ? word_data : 64'd0;
      smp_marker <= send && !port_close ? word_marker : 4'd0;
    end
  end

endmodule
