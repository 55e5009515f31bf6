// Fill port, packet decode, registers and readback for the block.
module wpe_fill_parser (
  input  logic             clk,
  input  logic             rst,
  input  logic             soft_reset,
  input  logic             port_enable,
  input  logic             scan_en,
  input  logic [1:0]       smp_phase,

  input  logic             fill_valid,
  input  logic [31:0]      fill_data,
  input  logic [1:0]       fill_type,
  input  logic             fill_last,
  output logic             fill_ready,

  output logic             rb_valid,
  output logic [31:0]      rb_data,
  input  logic             rb_ready,

  output logic             soft_request,

  output logic [7:0]       batch_bank_valid,
  output logic [7:0][8:0]  batch_bank_line,
  output logic [7:0][31:0] batch_bank_data,
  output logic             batch_link_valid,
  output logic [7:0]       batch_link_entry,
  output logic [63:0]      batch_link_data,
  output logic             batch_read_valid,
  output logic             batch_read_link,
  output logic [11:0]      batch_read_address,
  output logic             batch_start_valid,
  output logic [7:0]       batch_start_entry,

  input  logic             read_return_valid,
  input  logic [63:0]      read_return_data,

  input  logic [7:0]       seq_entry,
  input  logic             playing_end,
  input  logic             armed,
  input  logic             wait_trigger,
  input  logic             underrun,
  input  logic             trigger_early
);

  localparam logic [1:0] PACKET_SEGMENT  = 2'd0;
  localparam logic [1:0] PACKET_LINK     = 2'd1;
  localparam logic [1:0] PACKET_REGISTER = 2'd2;
  localparam logic [1:0] PACKET_SKIP     = 2'd3;

  localparam logic [1:0] RECORD_NONE  = 2'd0;
  localparam logic [1:0] RECORD_BANK  = 2'd1;
  localparam logic [1:0] RECORD_LINK  = 2'd2;
  localparam logic [1:0] RECORD_START = 2'd3;

  localparam logic [1:0] READBACK_IDLE  = 2'd0;
  localparam logic [1:0] READBACK_ISSUE = 2'd1;
  localparam logic [1:0] READBACK_WAIT  = 2'd2;
  localparam logic [1:0] READBACK_SEND  = 2'd3;

  localparam logic [31:0] BLOCK_ID = 32'h5750_4501;

  // PORT STAGE
  // Only the packet framing, the fill_ready decision and the soft reset
  // request are decoded from the port. Every other field is decoded one cycle
  // later from the word register, to keep the port paths short.
  logic        ready_q;
  logic        in_payload;
  logic [1:0]  packet_kind;
  logic [7:0]  bank_select;          // one-hot bank of the next segment word
  logic        link_high;
  logic        control_next;         // the next word is written to CONTROL
  logic        readback_outstanding;
  logic [8:0]  window_used;          // bit 8 is the link table
  logic [8:0]  window_before;

  // WORD STAGE
  logic        word_valid;
  logic        word_header;
  logic [1:0]  word_kind;
  logic        word_link_high;
  logic [2:0]  word_bank;
  logic [31:0] word_data;

  // DECODE STATE
  logic [8:0]  line;
  logic [7:0]  entry;
  logic [8:0]  register_address;     // bit 8 marks a run past the map
  logic [31:0] link_low;
  logic [7:0]  start_entry;
  logic        playing;

  // RECORD STAGE
  logic [1:0]  record_kind;
  logic [2:0]  record_bank;
  logic [8:0]  record_address;
  logic [31:0] record_data;
  logic [31:0] record_low;

  logic [1:0]  late_kind;
  logic [2:0]  late_bank;
  logic [8:0]  late_address;
  logic [31:0] late_data;
  logic [31:0] late_low;

  // READBACK
  logic [1:0]  readback_state;
  logic        readback_request;
  logic [1:0]  readback_space;
  logic [11:0] readback_address;
  logic        readback_two;
  logic [31:0] readback_high;
  logic        rb_valid_q;
  logic [31:0] rb_data_q;

  logic [8:0]  batch_before;

  // PORT OUTPUTS
  // The port enable falls with rst_n, so the handshakes close at once.
  assign fill_ready = ready_q & port_enable;
  assign rb_valid   = rb_valid_q & port_enable;
  assign rb_data    = rb_data_q & {32{port_enable}};

  // PORT DECODE
  logic accept;
  logic soft_write;
  logic readback_header;

  assign accept          = fill_valid & fill_ready;
  assign soft_write      = accept & in_payload & (packet_kind == PACKET_REGISTER) & control_next & fill_data[1];
  assign readback_header = accept & ~in_payload & (fill_type == 2'd3);

  logic       in_payload_next;
  logic [1:0] packet_kind_next;
  logic [7:0] bank_select_next;
  logic       link_high_next;
  logic       control_next_next;

  always_comb begin
    in_payload_next   = in_payload;
    packet_kind_next  = packet_kind;
    bank_select_next  = bank_select;
    link_high_next    = link_high;
    control_next_next = control_next;
    if (accept) begin
      in_payload_next   = ~fill_last;
      control_next_next = 1'b0;
      if (!in_payload) begin
        packet_kind_next  = (fill_type == 2'd3) ? PACKET_SKIP : fill_type;
        bank_select_next  = 8'd1;
        link_high_next    = 1'b0;
        control_next_next = (fill_type == PACKET_REGISTER) && (fill_data[7:0] == 8'd0);
      end else if (packet_kind == PACKET_SEGMENT) begin
        bank_select_next = {bank_select[6:0], bank_select[7]};
      end else if (packet_kind == PACKET_LINK) begin
        link_high_next = ~link_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_payload   <= 1'b0;
      packet_kind  <= PACKET_SKIP;
      bank_select  <= 8'd1;
      link_high    <= 1'b0;
      control_next <= 1'b0;
    end else begin
      in_payload   <= in_payload_next;
      packet_kind  <= packet_kind_next;
      bank_select  <= bank_select_next;
      link_high    <= link_high_next;
      control_next <= control_next_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_request <= 1'b0;
    end else begin
      soft_request <= soft_write | (soft_request & ~soft_reset);
    end
  end

  // FILL READY
  // A word is held back when its bank or the link table is already used by
  // its own clk_q batch or by the batch before. The second rule leaves a free
  // cycle for a write that the gatherer defers past a read.
  logic [8:0] word_resource;
  logic [8:0] window_used_next;
  logic [8:0] window_before_next;
  logic [8:0] next_resource;
  logic [8:0] conflict;
  logic       readback_outstanding_next;
  logic       readback_last;
  logic       soft_request_next;

  assign word_resource[7:0] = (accept & in_payload & (packet_kind == PACKET_SEGMENT)) ? bank_select : 8'd0;
  assign word_resource[8]   = accept & in_payload & (packet_kind == PACKET_LINK) & link_high;

  // A batch holds the words that cross the port on the four edges starting
  // at smp_phase 1.
  always_comb begin
    if (smp_phase == 2'd1) begin
      window_used_next   = word_resource;
      window_before_next = window_used;
    end else begin
      window_used_next   = window_used | word_resource;
      window_before_next = window_before;
    end
  end

  always_comb begin
    next_resource = 9'd0;
    if (in_payload_next) begin
      if (packet_kind_next == PACKET_SEGMENT) begin
        next_resource = {1'b0, bank_select_next};
      end else if (packet_kind_next == PACKET_LINK && link_high_next) begin
        next_resource = 9'h100;
      end
    end
  end

  assign conflict = (smp_phase == 2'd0) ? window_used_next : (window_used_next | window_before_next);

  assign readback_last             = rb_valid & rb_ready & ~readback_two;
  assign readback_outstanding_next = readback_header | (readback_outstanding & ~readback_last);
  assign soft_request_next         = soft_write | (soft_request & ~soft_reset);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_used          <= 9'd0;
      window_before        <= 9'd0;
      readback_outstanding <= 1'b0;
      ready_q              <= 1'b0;
    end else begin
      window_used          <= window_used_next;
      window_before        <= window_before_next;
      readback_outstanding <= readback_outstanding_next;
      ready_q              <= ~soft_reset & ~soft_request_next & ~readback_outstanding_next &
                              ~|(next_resource & conflict);
    end
  end

  // WORD STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_header    <= ~in_payload;
    word_kind      <= in_payload ? packet_kind : fill_type;
    word_link_high <= link_high;
    word_bank      <= {|bank_select[7:4], |{bank_select[7:6], bank_select[3:2]},
                       |{bank_select[7], bank_select[5], bank_select[3], bank_select[1]}};
    word_data      <= fill_data;
  end

  // WORD DECODE
  logic field_header;
  logic field_bank;
  logic field_link_low;
  logic field_link_high;
  logic field_register;
  logic start_write;
  logic entry_write;

  assign field_header    = word_valid & word_header;
  assign field_bank      = word_valid & ~word_header & (word_kind == PACKET_SEGMENT);
  assign field_link_low  = word_valid & ~word_header & (word_kind == PACKET_LINK) & ~word_link_high;
  assign field_link_high = word_valid & ~word_header & (word_kind == PACKET_LINK) & word_link_high;
  assign field_register  = word_valid & ~word_header & (word_kind == PACKET_REGISTER);
  assign start_write     = field_register & (register_address == 9'd0) & word_data[0] & ~word_data[1] & ~playing;
  assign entry_write     = field_register & (register_address == 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      line             <= 9'd0;
      entry            <= 8'd0;
      register_address <= 9'd0;
      link_low         <= 32'd0;
    end else if (field_header) begin
      line             <= word_data[8:0];
      entry            <= word_data[7:0];
      register_address <= {1'b0, word_data[7:0]};
    end else begin
      if (field_bank && word_bank == 3'd7) begin
        line <= line + 9'd1;
      end
      if (field_link_low) begin
        link_low <= word_data;
      end
      if (field_link_high) begin
        entry <= entry + 8'd1;
      end
      if (field_register && !register_address[8]) begin
        register_address <= register_address + 9'd1;
      end
    end
  end

  // CONFIGURATION
  logic start_entry_clk;

  wpe_clock_gate u_gate_start_entry (
    .clk         (clk),
    .enable      (entry_write | rst),
    .test_enable (scan_en),
    .gated_clk   (start_entry_clk)
  );

  always_ff @(posedge start_entry_clk) begin
    if (rst) begin
      start_entry <= 8'd0;
    end else begin
      start_entry <= word_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || soft_reset) begin
      playing <= 1'b0;
    end else begin
      playing <= (playing & ~playing_end) | start_write;
    end
  end

  // RECORD STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      record_kind <= RECORD_NONE;
    end else if (field_bank) begin
      record_kind <= RECORD_BANK;
    end else if (field_link_high) begin
      record_kind <= RECORD_LINK;
    end else if (start_write) begin
      record_kind <= RECORD_START;
    end else begin
      record_kind <= RECORD_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      record_bank <= word_bank;
      record_data <= word_data;
      record_low  <= link_low;
      case (word_kind)
        PACKET_SEGMENT: record_address <= line;
        PACKET_LINK:    record_address <= {1'b0, entry};
        default:        record_address <= {1'b0, start_entry};
      endcase
    end
  end

  // The word after the last merge edge of a batch waits here for one cycle,
  // because the batch must not change on the clk_q edge that takes it.
  always_ff @(posedge clk) begin
    if (rst || smp_phase != 2'd3) begin
      late_kind <= RECORD_NONE;
    end else begin
      late_kind <= record_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_phase == 2'd3) begin
      late_bank    <= record_bank;
      late_address <= record_address;
      late_data    <= record_data;
      late_low     <= record_low;
    end
  end

  // BATCH
  // The batch changes on the three clk_smp edges that follow a clk_q edge and
  // holds on the fourth, where clk_q takes it.
  logic       merge_edge;
  logic       batch_open;
  logic [7:0] bank_from_record;
  logic [7:0] bank_from_late;
  logic       link_from_record;
  logic       link_from_late;
  logic       start_from_record;
  logic       start_from_late;
  logic       read_issue;
  logic       read_busy;
  logic [8:0] read_resource;
  logic [8:0] batch_used;

  assign merge_edge = (smp_phase != 2'd3);
  assign batch_open = (smp_phase == 2'd0);
  assign batch_used = {batch_link_valid, batch_bank_valid};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_from_record[b] = merge_edge && record_kind == RECORD_BANK && record_bank == b[2:0];
      bank_from_late[b]   = batch_open && late_kind == RECORD_BANK && late_bank == b[2:0];
    end
  end

  assign link_from_record  = merge_edge && record_kind == RECORD_LINK;
  assign link_from_late    = batch_open && late_kind == RECORD_LINK;
  assign start_from_record = merge_edge && record_kind == RECORD_START;
  assign start_from_late   = batch_open && late_kind == RECORD_START;

  for (genvar b = 0; b < 8; b++) begin : gen_slot
    logic        slot_clk;

    wpe_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (bank_from_record[b] | bank_from_late[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [8:0]  slot_line;
    logic [31:0] slot_data;

    always_ff @(posedge slot_clk) begin
      if (bank_from_record[b]) begin
        slot_line <= record_address;
        slot_data <= record_data;
      end else begin
        slot_line <= late_address;
        slot_data <= late_data;
      end
    end

    assign batch_bank_line[b] = slot_line;
    assign batch_bank_data[b] = slot_data;
  end

  logic link_clk;

  wpe_clock_gate u_gate_link (
    .clk         (clk),
    .enable      (link_from_record | link_from_late),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (link_from_record) begin
      batch_link_entry <= record_address[7:0];
      batch_link_data  <= {record_data, record_low};
    end else begin
      batch_link_entry <= late_address[7:0];
      batch_link_data  <= {late_data, late_low};
    end
  end

  // A read joins a batch once every earlier word has merged and its port is
  // free in this batch and in the one before.
  assign read_resource = readback_space[0] ? 9'h100 : {1'b0, 8'd1 << readback_address[2:0]};
  assign read_busy     = batch_open ? |(read_resource & batch_used) :
                                      |(read_resource & (batch_used | batch_before));

  assign read_issue = merge_edge && readback_state == READBACK_ISSUE &&
                      record_kind == RECORD_NONE && late_kind == RECORD_NONE && !read_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_bank_valid  <= 8'd0;
      batch_link_valid  <= 1'b0;
      batch_start_valid <= 1'b0;
      batch_read_valid  <= 1'b0;
      batch_before      <= 9'd0;
    end else if (merge_edge) begin
      if (batch_open) begin
        batch_before      <= batch_used;
        batch_bank_valid  <= bank_from_record | bank_from_late;
        batch_link_valid  <= link_from_record | link_from_late;
        batch_start_valid <= start_from_record | start_from_late;
        batch_read_valid  <= read_issue;
      end else begin
        batch_bank_valid  <= batch_bank_valid | bank_from_record;
        batch_link_valid  <= batch_link_valid | link_from_record;
        batch_start_valid <= batch_start_valid | start_from_record;
        batch_read_valid  <= batch_read_valid | read_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_from_record) begin
      batch_start_entry <= record_address[7:0];
    end else if (start_from_late) begin
      batch_start_entry <= late_address[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      batch_read_link    <= readback_space[0];
      batch_read_address <= readback_address;
    end
  end

  // READBACK
  logic [31:0] register_value;
  logic [31:0] status_word;

  assign status_word = {16'd0, seq_entry, 3'd0, trigger_early, underrun, wait_trigger, armed, playing};

  always_comb begin
    case (readback_address[7:0])
      8'd1:    register_value = {24'd0, start_entry};
      8'd2:    register_value = status_word;
      8'd3:    register_value = BLOCK_ID;
      default: register_value = 32'd0;
    endcase
  end

  logic field_readback;

  assign field_readback = field_header & (word_kind == 2'd3);

  always_ff @(posedge clk) begin
    if (field_readback) begin
      readback_space   <= word_data[31:30];
      readback_address <= word_data[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_request <= 1'b0;
      readback_state   <= READBACK_IDLE;
      readback_two     <= 1'b0;
      readback_high    <= 32'd0;
      rb_valid_q       <= 1'b0;
      rb_data_q        <= 32'd0;
    end else begin
      readback_request <= field_readback;
      case (readback_state)
        READBACK_IDLE: begin
          if (readback_request) begin
            if (readback_space == 2'd1 || readback_space == 2'd2) begin
              readback_state <= READBACK_ISSUE;
            end else begin
              readback_state <= READBACK_SEND;
              rb_valid_q     <= 1'b1;
              rb_data_q      <= (readback_space == 2'd0) ? register_value : 32'd0;
              readback_two   <= 1'b0;
            end
          end
        end
        READBACK_ISSUE: begin
          if (read_issue) begin
            readback_state <= READBACK_WAIT;
          end
        end
        READBACK_WAIT: begin
          // The return holds for a whole clk_q cycle: take it on the first edge after.
          if (batch_open && read_return_valid) begin
            readback_state <= READBACK_SEND;
            rb_valid_q     <= 1'b1;
            rb_data_q      <= read_return_data[31:0];
            readback_high  <= read_return_data[63:32];
            readback_two   <= readback_space[0];
          end
        end
        default: begin
          if (rb_valid && rb_ready) begin
            if (readback_two) begin
              rb_data_q    <= readback_high;
              readback_two <= 1'b0;
            end else begin
              rb_valid_q     <= 1'b0;
              rb_data_q      <= 32'd0;
              readback_state <= READBACK_IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
