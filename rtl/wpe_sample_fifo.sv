// Sample FIFO: 64-bit words with markers and hold tags, written a group at a time.
module wpe_sample_fifo #(
  parameter int ALMOST_FULL = 21
) (
  input  logic         clk_smp,
  input  logic         rst_smp,
  input  logic         soft_smp,
  input  logic [1:0]   smp_phase,
  input  logic         scan_en,

  // TRANSFER REGISTER (clk_h)
  input  logic         transfer_valid,
  input  logic [127:0] transfer_data,
  input  logic [3:0]   transfer_markers,
  input  logic         transfer_hold_start,
  input  logic         transfer_hold_trigger,
  input  logic         transfer_last,

  // READ SIDE
  input  logic         pop,
  output logic         head_valid,
  output logic [63:0]  head_data,
  output logic [3:0]   head_marker,
  output logic         head_hold_start,
  output logic         head_hold_trigger,
  output logic         head_last,
  output logic         almost_full,
  output logic         capture_empty
);

  localparam int Depth = 32;

  logic reset;
  assign reset = rst_smp | soft_smp;

  // CAPTURE
  // The transfer register changes at the clk_h edges that start phases 0
  // and 2. Its capture is the next clk_smp edge, a plain one-period path.
  logic         capture;
  logic         capture_clk;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic [3:0]   capture_markers;
  logic         capture_hold_start;
  logic         capture_hold_trigger;
  logic         capture_last;

  assign capture = smp_phase == 2'd0 || smp_phase == 2'd2 || reset;

  wpe_clock_gate u_capture_gate (
    .clk         (clk_smp),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data         <= transfer_data;
    capture_markers      <= transfer_markers;
    capture_hold_start   <= transfer_hold_start;
    capture_hold_trigger <= transfer_hold_trigger;
    capture_last         <= transfer_last;
  end

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= transfer_valid;
    end
  end

  assign capture_empty = !capture_valid;

  // POINTERS
  logic       write;
  logic       take;
  logic [3:0] write_pair;
  logic [4:0] read_pointer;
  logic [5:0] count;

  assign write = capture_valid && (smp_phase == 2'd1 || smp_phase == 2'd3);
  assign take  = pop && head_valid;

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      write_pair    <= 4'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
    end else begin
      if (write) begin
        write_pair <= write_pair + 4'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + (write ? 6'd2 : 6'd0) - (take ? 6'd1 : 6'd0);
    end
  end

  // ALMOST-FULL FLAG
  // After the write that raises the count to the threshold, five more groups
  // can arrive before the window stops, so 21 + 1 + 10 words fill the 32
  // entries. The flag changes only at the edges that end phases 0 and 2,
  // never at a clk_h edge, so the window samples a settled value.
  always_ff @(posedge capture_clk) begin
    if (reset) begin
      almost_full <= 1'b0;
    end else begin
      almost_full <= count >= 6'(ALMOST_FULL);
    end
  end

  // ENTRIES
  // A group fills an even entry and the odd entry after it. Markers and hold
  // tags belong to the even word and the last-word tag to the odd word only.
  logic [63:0] entry_data [Depth];
  logic [5:0]  entry_tags [Depth / 2];   // hold trigger, hold start, markers
  logic        entry_last [Depth / 2];

  for (genvar index = 0; index < Depth; index++) begin : entries
    logic entry_clk;

    wpe_clock_gate u_entry_gate (
      .clk         (clk_smp),
      .enable      (write && write_pair == 4'(index / 2)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (index % 2 == 0) begin : even
      logic [63:0] data;
      logic [5:0]  tags;

      always_ff @(posedge entry_clk) begin
        data <= capture_data[63:0];
        tags <= {capture_hold_trigger, capture_hold_start, capture_markers};
      end

      assign entry_data[index]     = data;
      assign entry_tags[index / 2] = tags;
    end else begin : odd
      logic [63:0] data;
      logic        last;

      always_ff @(posedge entry_clk) begin
        data <= capture_data[127:64];
        last <= capture_last;
      end

      assign entry_data[index]     = data;
      assign entry_last[index / 2] = last;
    end
  end

  // HEAD
  logic [5:0] head_tags;

  assign head_tags         = entry_tags[read_pointer[4:1]];
  assign head_valid        = count != 6'd0;
  assign head_data         = entry_data[read_pointer];
  assign head_marker       = read_pointer[0] ? 4'd0 : head_tags[3:0];
  assign head_hold_start   = !read_pointer[0] && head_tags[4];
  assign head_hold_trigger = !read_pointer[0] && head_tags[5];
  assign head_last         = read_pointer[0] && entry_last[read_pointer[4:1]];

  // CHECKS
  // The checks start after the first edge at which reset is high. The hub's
  // resets are synchronous and reach the FIFO a few clk_smp edges after rst_n
  // falls, and until then the count and reset itself hold their power-up values.
  // Only the checks read the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (count <= 6'(Depth)) else $error("wpe_sample_fifo: overflow");
      assert (!(write && count > 6'(Depth - 2))) else $error("wpe_sample_fifo: write into a full FIFO");
    end
  end

endmodule
