// Twiddle table of 4096-point roots of unity over the upper half circle.
module acq_twiddle (
  input  logic               clk,
  input  logic [10:0]        index,       // three cycles ahead of its values
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  `include "acq_twiddle_table.svh"

  localparam int PARTS = 4;

  logic [10:0] index_q;

  always_ff @(posedge clk) begin
    index_q <= index;
  end

  // QUARTER-WAVE DECODE
  // Each quarter of the first quadrant is decoded into registers of its own,
  // and the choice between them waits for the next cycle. The whole decode,
  // unfold and negation in one cycle missed setup by 0.642 ns in the sign-off
  // run signoff-2 (u_twiddle.index_q[2] to cos_value[7]), mostly in the long
  // wires that join the decode of the whole table.
  logic [PARTS-1:0][14:0] part_sin_q;
  logic [PARTS-1:0][14:0] part_cos_q;
  logic [1:0]             part_q;
  logic                   second_quadrant_q;

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      part_sin_q[part] <= quadrant_sine({2'(part), index_q[7:0]});
      part_cos_q[part] <= quadrant_cosine({2'(part), index_q[7:0]});
    end
    part_q            <= index_q[9:8];
    second_quadrant_q <= index_q[10];
  end

  // QUARTER-WAVE UNFOLD
  // In the second quadrant the sine is the first-quadrant cosine and the
  // cosine is the negated first-quadrant sine, at the same address.
  logic [14:0]        quadrant_sin;
  logic [14:0]        quadrant_cos;
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  assign quadrant_sin = part_sin_q[part_q];
  assign quadrant_cos = part_cos_q[part_q];

  always_comb begin
    if (second_quadrant_q) begin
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
