// Gathers fill batches into port-0 accesses of the store banks and the link table.
module wpe_write_gather (
  input  logic             clk_smp,
  input  logic             q_enable,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [7:0]       batch_bank_valid,
  input  logic [7:0][8:0]  batch_bank_line,
  input  logic [7:0][31:0] batch_bank_data,
  input  logic             batch_link_valid,
  input  logic [7:0]       batch_link_entry,
  input  logic [63:0]      batch_link_data,
  input  logic             batch_read_valid,
  input  logic             batch_read_link,
  input  logic [11:0]      batch_read_address,
  input  logic             batch_start_valid,
  input  logic [7:0]       batch_start_entry,

  input  logic             line_read_next,
  input  logic [8:0]       line_address_next,
  input  logic             entry_read_next,
  input  logic [7:0]       entry_address_next,

  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_line,
  output logic [7:0][31:0] bank_data,
  input  logic [7:0][31:0] bank_read_data,
  output logic [7:0]       bank_retry,

  output logic             link_enable,
  output logic             link_write,
  output logic [7:0]       link_entry,
  output logic [63:0]      link_data,
  input  logic [63:0]      link_read_data,
  output logic             link_retry,

  output logic             start,
  output logic [7:0]       start_entry,

  output logic             read_return_valid,
  output logic [63:0]      read_return_data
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

  // BATCH CAPTURE
  logic [7:0]       taken_bank_valid;
  logic             taken_link_valid;
  logic [7:0]       taken_link_entry;
  logic [63:0]      taken_link_data;
  logic             taken_read_valid;
  logic             taken_read_link;
  logic [11:0]      taken_read_address;
  logic             taken_start_valid;
  logic [7:0]       taken_start_entry;

  always_ff @(posedge clk_q) begin
    if (rst) begin
      taken_bank_valid  <= 8'd0;
      taken_link_valid  <= 1'b0;
      taken_read_valid  <= 1'b0;
      taken_start_valid <= 1'b0;
    end else begin
      taken_bank_valid  <= batch_bank_valid;
      taken_link_valid  <= batch_link_valid;
      taken_read_valid  <= batch_read_valid;
      taken_start_valid <= batch_start_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    if (batch_read_valid) begin
      taken_read_link    <= batch_read_link;
      taken_read_address <= batch_read_address;
    end
    if (batch_start_valid) begin
      taken_start_entry <= batch_start_entry;
    end
  end

  // STORE BANK PORT 0
  // A write to the line that read control reads in the same cycle is held
  // back one cycle, so the read returns the old word.
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        taken_clk;
    logic        port_clk;
    logic        write_new;
    logic        read_new;
    logic        collide;
    logic [8:0]  taken_line;
    logic [31:0] taken_data;
    logic [8:0]  port_line;
    logic [31:0] port_data;

    wpe_q_gate u_gate_taken (
      .clk         (clk_smp),
      .enable      (batch_bank_valid[b]),
      .phase       (q_enable),
      .test_enable (scan_en),
      .gated_clk   (taken_clk)
    );

    always_ff @(posedge taken_clk) begin
      taken_line <= batch_bank_line[b];
      taken_data <= batch_bank_data[b];
    end

    assign write_new = taken_bank_valid[b];
    assign read_new  = taken_read_valid & ~taken_read_link & (taken_read_address[2:0] == b[2:0]);
    assign collide   = write_new & line_read_next & (line_address_next == taken_line);

    wpe_q_gate u_gate_port (
      .clk         (clk_smp),
      .enable      (write_new | read_new),
      .phase       (q_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_line <= write_new ? taken_line : taken_read_address[11:3];
      port_data <= taken_data;
    end

    always_ff @(posedge clk_q) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
        bank_retry[b]  <= 1'b0;
      end else begin
        bank_enable[b] <= (write_new & ~collide) | read_new | bank_retry[b];
        bank_retry[b]  <= collide;
        if (write_new || read_new) begin
          bank_write[b] <= write_new;
        end
      end
    end

    assign bank_line[b] = port_line;
    assign bank_data[b] = port_data;
  end

  // LINK TABLE PORT 0
  logic link_write_new;
  logic link_read_new;
  logic link_collide;
  logic link_taken_clk;
  logic link_port_clk;

  wpe_q_gate u_gate_link_taken (
    .clk         (clk_smp),
    .enable      (batch_link_valid),
    .phase       (q_enable),
    .test_enable (scan_en),
    .gated_clk   (link_taken_clk)
  );

  always_ff @(posedge link_taken_clk) begin
    taken_link_entry <= batch_link_entry;
    taken_link_data  <= batch_link_data;
  end

  assign link_write_new = taken_link_valid;
  assign link_read_new  = taken_read_valid & taken_read_link;
  assign link_collide   = link_write_new & entry_read_next & (entry_address_next == taken_link_entry);

  wpe_q_gate u_gate_link_port (
    .clk         (clk_smp),
    .enable      (link_write_new | link_read_new),
    .phase       (q_enable),
    .test_enable (scan_en),
    .gated_clk   (link_port_clk)
  );

  always_ff @(posedge link_port_clk) begin
    link_entry <= link_write_new ? taken_link_entry : taken_read_address[7:0];
    link_data  <= taken_link_data;
  end

  always_ff @(posedge clk_q) begin
    if (rst) begin
      link_enable <= 1'b0;
      link_write  <= 1'b0;
      link_retry  <= 1'b0;
    end else begin
      link_enable <= (link_write_new & ~link_collide) | link_read_new | link_retry;
      link_retry  <= link_collide;
      if (link_write_new || link_read_new) begin
        link_write <= link_write_new;
      end
    end
  end

  // START
  // START leaves with the port-0 accesses of its own batch, so the entry
  // fetch that follows sees every earlier link-table write.
  always_ff @(posedge clk_q) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= taken_start_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    if (taken_start_valid) begin
      start_entry <= taken_start_entry;
    end
  end

  // READ RETURN
  // Port-0 read data leaves the SRAM after the falling edge and is taken on
  // the rising edge that ends the access cycle.
  logic       read_issued;
  logic       read_active;
  logic       read_link_issued;
  logic       read_link_active;
  logic [2:0] read_bank_issued;
  logic [2:0] read_bank_active;

  always_ff @(posedge clk_q) begin
    if (rst) begin
      read_issued       <= 1'b0;
      read_active       <= 1'b0;
      read_return_valid <= 1'b0;
    end else begin
      read_issued       <= taken_read_valid;
      read_active       <= read_issued;
      read_return_valid <= read_active;
    end
  end

  always_ff @(posedge clk_q) begin
    if (taken_read_valid) begin
      read_link_issued <= taken_read_link;
      read_bank_issued <= taken_read_address[2:0];
    end
    if (read_issued) begin
      read_link_active <= read_link_issued;
      read_bank_active <= read_bank_issued;
    end
    if (read_active) begin
      read_return_data <= read_link_active ? link_read_data : {32'd0, bank_read_data[read_bank_active]};
    end
  end

endmodule
