// Line buffer with token starts and running sample counts for three entry offsets.
module wpe_line_buffer (
  input  logic         clk_smp,
  input  logic         h_enable,
  input  logic         rst_h,
  input  logic         soft_h,
  input  logic         h_phase,
  input  logic         scan_en,

  // READ BUS FROM THE STORE
  input  logic [255:0] line_data,
  input  logic         line_valid,
  input  logic [2:0]   line_slot,
  input  logic         line_first,
  input  logic         line_last,
  input  logic         line_coded,
  input  logic [19:0]  line_blocks,
  input  logic [3:0]   line_markers,
  input  logic         line_trig_wait,
  input  logic         line_start,
  input  logic         line_last_pass,

  // WINDOW SIDE
  input  logic [2:0]   read_slot,
  input  logic [7:0]   release_slots,
  output logic [255:0] read_data,
  output logic [95:0]  read_token_start,   // offset e on bits 32e+31:32e
  output logic [383:0] read_count,         // offset e, byte i on bits 128e+4i+3:128e+4i
  output logic [5:0]   read_exit,          // offset e on bits 2e+1:2e
  output logic         read_first,
  output logic         read_last,
  output logic         read_coded,
  output logic [19:0]  read_blocks,
  output logic [3:0]   read_markers,
  output logic         read_trig_wait,
  output logic         read_start,
  output logic         read_last_pass,
  output logic [7:0]   slot_filled,
  output logic [7:0]   slot_last,
  output logic         full,
  output logic         empty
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

  localparam int InfoBits = 30;

  logic reset;
  assign reset = rst_h | soft_h;

  // CAPTURE
  // line_data is only defined late in the clk_q cycle of line_valid, so the
  // capture register is clocked only at the clk_h edge that ends that cycle.
  logic                capture;
  logic                capture_clk;
  logic [255:0]        incoming_data;
  logic [2:0]          incoming_slot;
  logic [InfoBits-1:0] incoming_info;
  logic                incoming_valid;
  logic                pass_coded;
  logic                line_coded_now;

  assign capture = h_phase & line_valid;
  assign line_coded_now = line_first ? line_coded : pass_coded;

  wpe_phase_gate u_capture_gate (
    .clk         (clk_smp),
    .enable      (capture),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    incoming_data <= line_data;
    incoming_slot <= line_slot;
    incoming_info <= {line_last_pass, line_start, line_trig_wait, line_markers, line_blocks, line_coded_now, line_last, line_first};
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      pass_coded     <= 1'b0;
    end else begin
      incoming_valid <= capture;
      if (capture && line_first) begin
        pass_coded <= line_coded;
      end
    end
  end

  // TOKEN PARSE
  // The parse state before a byte is the number of bytes still owed to the
  // previous token (0, 1 or 2). Each byte maps that state, and a prefix of the
  // maps gives the state at every byte for all three entry offsets at once.
  logic             coded;
  logic [2:0][31:0] token_start;
  logic [2:0][1:0]  exit_offset;
  logic [31:0][3:0] weight;

  assign coded = incoming_info[2];

  always_comb begin : parse
    logic [7:0]       byte_value [32];
    logic [7:0]       next_byte [32];
    logic [5:0]       maps [32];
    logic [13:0]      run_length;
    logic [1:0]       state;

    for (int i = 0; i < 32; i++) begin
      byte_value[i] = incoming_data[8*i +: 8];
    end
    for (int i = 0; i < 32; i++) begin
      next_byte[i] = byte_value[(i + 1) % 32];
    end

    // per-byte maps of the owed count
    for (int i = 0; i < 32; i++) begin
      maps[i][5:4] = 2'd1;
      maps[i][3:2] = 2'd0;
      if (!coded) begin
        maps[i][1:0] = 2'd1;
      end else if (byte_value[i][7:6] == 2'b00) begin
        maps[i][1:0] = 2'd0;
      end else if (byte_value[i][7:6] == 2'b11) begin
        maps[i][1:0] = 2'd2;
      end else begin
        maps[i][1:0] = 2'd1;
      end
    end

    // sample weights, runs clamped at 8
    // A run in byte 31 has its count byte in the next line. It weighs 1 here
    // and the window corrects the line total once the next line is loaded.
    for (int i = 0; i < 32; i++) begin
      run_length = {byte_value[i][5:0], next_byte[i]};
      weight[i] = 4'd1;
      if (coded && byte_value[i][7:6] == 2'b10 && i != 31) begin
        if (run_length >= 14'd7) begin
          weight[i] = 4'd8;
        end else begin
          weight[i] = {1'b0, run_length[2:0]} + 4'd1;
        end
      end
    end

    // map prefix
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          maps[i] = compose(maps[i], maps[(i & ~((2 << level) - 1)) | ((1 << level) - 1)]);
        end
      end
    end

    // starts and exits
    for (int e = 0; e < 3; e++) begin
      token_start[e][0] = (e == 0);
      for (int i = 1; i < 32; i++) begin
        state = apply(maps[i - 1], e[1:0]);
        token_start[e][i] = (state == 2'd0);
      end
      exit_offset[e] = apply(maps[31], e[1:0]);
    end
  end

  // PARSE REGISTER
  // The parse and the counts take a clk_h cycle each. The capture register
  // holds the line for both, because lines arrive at most every other cycle.
  logic                  parse_clk;
  logic                  parsed_valid;
  logic [2:0][31:0]      parsed_start;
  logic [2:0][1:0]       parsed_exit;
  logic [31:0][3:0]      parsed_weight;

  wpe_phase_gate u_parse_gate (
    .clk         (clk_smp),
    .enable      (incoming_valid),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parsed_start  <= token_start;
    parsed_exit   <= exit_offset;
    parsed_weight <= weight;
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      parsed_valid <= 1'b0;
    end else begin
      parsed_valid <= incoming_valid;
    end
  end

  // RUNNING COUNTS
  // Counts are kept modulo 16. The window only compares counts that lie
  // within 15 samples of each other, so the wrap is never seen.
  logic [2:0][31:0][3:0] running;

  always_comb begin : running_counts
    logic [3:0] partial [32];

    for (int e = 0; e < 3; e++) begin
      for (int i = 0; i < 32; i++) begin
        partial[i] = parsed_start[e][i] ? parsed_weight[i] : 4'd0;
      end
      for (int level = 0; level < 5; level++) begin
        for (int i = 0; i < 32; i++) begin
          if (((i >> level) & 1) == 1) begin
            partial[i] = partial[i] + partial[(i & ~((2 << level) - 1)) | ((1 << level) - 1)];
          end
        end
      end
      for (int i = 0; i < 32; i++) begin
        running[e][i] = partial[i];
      end
    end
  end

  // SLOTS
  logic [255:0]        slot_data [8];
  logic [95:0]         slot_token_start [8];
  logic [383:0]        slot_count [8];
  logic [5:0]          slot_exit [8];
  logic [InfoBits-1:0] slot_info [8];

  for (genvar slot = 0; slot < 8; slot++) begin : slots
    logic write;
    logic slot_clk;

    assign write = parsed_valid && incoming_slot == slot;

    wpe_phase_gate u_slot_gate (
      .clk         (clk_smp),
      .enable      (write),
      .phase       (h_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [255:0]        data;
    logic [95:0]         starts;
    logic [383:0]        counts;
    logic [5:0]          exits;
    logic [InfoBits-1:0] line_info;

    always_ff @(posedge slot_clk) begin
      data      <= incoming_data;
      starts    <= parsed_start;
      counts    <= running;
      exits     <= parsed_exit;
      line_info <= incoming_info;
    end

    assign slot_data[slot]        = data;
    assign slot_token_start[slot] = starts;
    assign slot_count[slot]       = counts;
    assign slot_exit[slot]        = exits;
    assign slot_info[slot]        = line_info;

    always_ff @(posedge clk_h) begin
      if (reset) begin
        slot_filled[slot] <= 1'b0;
      end else if (write) begin
        slot_filled[slot] <= 1'b1;
      end else if (release_slots[slot]) begin
        slot_filled[slot] <= 1'b0;
      end
    end

    assign slot_last[slot] = slot_info[slot][1];
  end

  assign full  = &slot_filled;
  assign empty = ~|slot_filled & ~incoming_valid & ~parsed_valid;

  // READ PORT
  logic [InfoBits-1:0] info;

  assign read_data        = slot_data[read_slot];
  assign read_token_start = slot_token_start[read_slot];
  assign read_count       = slot_count[read_slot];
  assign read_exit        = slot_exit[read_slot];
  assign info             = slot_info[read_slot];

  assign read_first     = info[0];
  assign read_last      = info[1];
  assign read_coded     = info[2];
  assign read_blocks    = info[22:3];
  assign read_markers   = info[26:23];
  assign read_trig_wait = info[27];
  assign read_start     = info[28];
  assign read_last_pass = info[29];

  // MAP FUNCTIONS
  function automatic logic [1:0] apply(input logic [5:0] map, input logic [1:0] state);
    case (state)
      2'd0:    apply = map[1:0];
      2'd1:    apply = map[3:2];
      default: apply = map[5:4];
    endcase
  endfunction

  function automatic logic [5:0] compose(input logic [5:0] later, input logic [5:0] earlier);
    compose[1:0] = apply(later, earlier[1:0]);
    compose[3:2] = apply(later, earlier[3:2]);
    compose[5:4] = apply(later, earlier[5:4]);
  endfunction

endmodule
