// Twiddle table of 4096-point roots of unity over the upper half circle.
module acq_twiddle (
  input  logic               clk,
  input  logic [10:0]        index,       // three cycles ahead of its values
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  `include "acq_twiddle_table.svh"

  logic [10:0] index_q;

  always_ff @(posedge clk) begin
    index_q <= index;
  end

  // QUARTER-WAVE DECODE
  // The decode has a cycle of its own, apart from the unfold, because decode,
  // unfold and negation in one cycle missed setup by 0.642 ns in the whole
  // sign-off run signoff-2 (u_twiddle.index_q[2] to cos_value[7]).
  logic [14:0] quadrant_sin_q;
  logic [14:0] quadrant_cos_q;
  logic        second_quadrant_q;

  always_ff @(posedge clk) begin
    quadrant_sin_q    <= quadrant_sine(index_q[9:0]);
    quadrant_cos_q    <= quadrant_cosine(index_q[9:0]);
    second_quadrant_q <= index_q[10];
  end

  // QUARTER-WAVE UNFOLD
  // In the second quadrant the sine is the first-quadrant cosine and the
  // cosine is the negated first-quadrant sine, at the same address.
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  always_comb begin
    if (second_quadrant_q) begin
      sin_next = $signed({1'b0, quadrant_cos_q});
      cos_next = -$signed({1'b0, quadrant_sin_q});
    end else begin
      sin_next = $signed({1'b0, quadrant_sin_q});
      cos_next = $signed({1'b0, quadrant_cos_q});
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    cos_value <= cos_next;
    sin_value <= sin_next;
  end

endmodule
