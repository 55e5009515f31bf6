// Trigger pipe from the west pin to the output stage.
module wpe_trigger_pipe (
  input  logic clk_smp,
  input  logic rst_smp,
  input  logic soft_smp,
  input  logic trig_in,
  output logic trigger
);

  logic reset;
  assign reset = rst_smp | soft_smp;

  // WEST EDGE
  // Both samples reset high, so a level held through a reset is not an edge.
  logic sampled;
  logic sampled_before;

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      sampled        <= 1'b1;
      sampled_before <= 1'b1;
    end else begin
      sampled        <= trig_in;
      sampled_before <= sampled;
    end
  end

  // DIE CENTRE
  always_ff @(posedge clk_smp) begin
    if (reset) begin
      trigger <= 1'b0;
    end else begin
      trigger <= sampled && !sampled_before;
    end
  end

endmodule
