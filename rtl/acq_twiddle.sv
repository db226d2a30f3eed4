// Twiddle table of 4096-point roots of unity over the upper half circle.
module acq_twiddle (
  input  logic               clk,
  input  logic [10:0]        index,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  `include "acq_twiddle_table.svh"

  logic [10:0]        index_q;
  logic [14:0]        quadrant_sin;
  logic [14:0]        quadrant_cos;
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  always_ff @(posedge clk) begin
    index_q <= index;
  end

  // QUARTER-WAVE UNFOLD
  // In the second quadrant the sine is the first-quadrant cosine and the
  // cosine is the negated first-quadrant sine, at the same address.
  assign quadrant_sin = quadrant_sine(index_q[9:0]);
  assign quadrant_cos = quadrant_cosine(index_q[9:0]);

  always_comb begin
    if (index_q[10]) begin
      sin_next = $signed({1'b0, quadrant_cos});
      cos_next = -$signed({1'b0, quadrant_sin});
    end else begin
      sin_next = $signed({1'b0, quadrant_sin});
      cos_next = $signed({1'b0, quadrant_cos});
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    cos_value <= cos_next;
    sin_value <= sin_next;
  end

endmodule
