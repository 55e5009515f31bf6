// Token decoder: one token of a group to its sample lane.
module wpe_token_decoder (
  input  logic        clk_smp,
  input  logic        h_enable,
  input  logic        rst_h,
  input  logic        soft_h,
  input  logic        scan_en,
  input  logic        token_valid,
  input  logic        token_raw,
  input  logic [23:0] token_bytes,    // b0 in bits 7:0
  input  logic [3:0]  token_count,    // running count at the token less the group target
  output logic [7:0]  lane_hit,
  output logic        lane_literal,
  output logic [15:0] lane_value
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

  logic reset;
  assign reset = rst_h | soft_h;

  // FIELDS
  logic [7:0]  first_byte;
  logic [7:0]  second_byte;
  logic [7:0]  third_byte;
  logic [1:0]  kind;
  logic [13:0] run_length;
  logic        run;

  assign first_byte  = token_bytes[7:0];
  assign second_byte = token_bytes[15:8];
  assign third_byte  = token_bytes[23:16];
  assign kind        = first_byte[7:6];
  assign run_length  = {first_byte[5:0], second_byte};
  assign run         = !token_raw && kind == 2'b10;

  // LANE
  // The token's first sample sits at its running count less its own weight.
  // Runs write no lane, because every lane without a token repeats the sample before it.
  logic [3:0] weight;
  logic [2:0] lane;
  logic [7:0] hit;

  always_comb begin
    weight = 4'd1;
    if (run) begin
      if (run_length >= 14'd7) begin
        weight = 4'd8;
      end else begin
        weight = {1'b0, run_length[2:0]} + 4'd1;
      end
    end
  end

  assign lane = 3'(token_count - weight);
  assign hit  = (token_valid && !run) ? 8'd1 << lane : 8'd0;

  // VALUE
  logic        literal;
  logic [15:0] value;

  always_comb begin
    literal = 1'b0;
    if (token_raw) begin
      literal = 1'b1;
      value   = {second_byte, first_byte};
    end else if (kind == 2'b00) begin
      value = {{10{first_byte[5]}}, first_byte[5:0]};
    end else if (kind == 2'b01) begin
      value = {{2{first_byte[5]}}, first_byte[5:0], second_byte};
    end else if (kind == 2'b11) begin
      literal = 1'b1;
      value   = {third_byte, second_byte};
    end else begin
      value = 16'd0;
    end
  end

  // OUTPUT REGISTER
  logic value_clk;

  wpe_phase_gate u_value_gate (
    .clk         (clk_smp),
    .enable      (token_valid),
    .phase       (h_enable),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    lane_literal <= literal;
    lane_value   <= value;
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      lane_hit <= 8'd0;
    end else begin
      lane_hit <= hit;
    end
  end

endmodule
