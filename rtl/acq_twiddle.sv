// Twiddle table of 4096-point roots of unity over the upper half circle.
module acq_twiddle (
  input  logic               clk,
  input  logic [10:0]        index,       // three cycles ahead of its values
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  `include "acq_twiddle_table.svh"

  localparam int PARTS = 4;
  localparam logic [9:0]  OCTANT = 10'd512;
  localparam logic [14:0] MIDDLE = 15'd11585;  // round(16384 sin(pi / 4))

  // OCTANT FOLD
  // The table holds the sine and the cosine of the first octant only. The
  // first-quadrant address m is folded about 512: above it, j = 1024 - m and
  // sine and cosine change places. j = 512 is the one value of the middle
  // and needs no table. The fold sits in front of the index register, in the
  // cycle of the lanes' index mux. With the whole first quadrant in the table
  // the decode missed setup by 0.320 ns in the sign-off run signoff-3
  // (u_twiddle.index_q[3] to part_cos_q[19]); the fold halves it.
  logic [9:0] quadrant_address;
  logic       fold;

  assign quadrant_address = index[9:0];
  assign fold = quadrant_address > OCTANT;

  logic [8:0] address_q;
  logic       middle_q;
  logic       fold_q;
  logic       second_quadrant_q;

  always_ff @(posedge clk) begin
    address_q         <= fold ? 9'(11'd1024 - {1'b0, quadrant_address}) : quadrant_address[8:0];
    middle_q          <= quadrant_address == OCTANT;
    fold_q            <= fold;
    second_quadrant_q <= index[10];
  end

  // OCTANT DECODE
  // Each quarter of the octant is decoded into registers of its own, and the
  // choice between them waits for the next cycle.
  logic [PARTS-1:0][14:0] part_sin_q;
  logic [PARTS-1:0][14:0] part_cos_q;
  logic [1:0]             part_q;
  logic                   middle_part_q;
  logic                   fold_part_q;
  logic                   second_quadrant_part_q;

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      part_sin_q[part] <= octant_sine({2'(part), address_q[6:0]});
      part_cos_q[part] <= octant_cosine({2'(part), address_q[6:0]});
    end
    part_q                 <= address_q[8:7];
    middle_part_q          <= middle_q;
    fold_part_q            <= fold_q;
    second_quadrant_part_q <= second_quadrant_q;
  end

  // OCTANT AND QUADRANT UNFOLD
  // Past the middle of the quadrant the octant's cosine is the sine and its
  // sine the cosine. In the second quadrant the sine is the first-quadrant
  // cosine and the cosine is the negated first-quadrant sine.
  logic [14:0]        octant_sin;
  logic [14:0]        octant_cos;
  logic [14:0]        quadrant_sin;
  logic [14:0]        quadrant_cos;
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  always_comb begin
    if (middle_part_q) begin
      octant_sin = MIDDLE;
      octant_cos = MIDDLE;
    end else begin
      octant_sin = part_sin_q[part_q];
      octant_cos = part_cos_q[part_q];
    end

    if (fold_part_q) begin
      quadrant_sin = octant_cos;
      quadrant_cos = octant_sin;
    end else begin
      quadrant_sin = octant_sin;
      quadrant_cos = octant_cos;
    end

    if (second_quadrant_part_q) begin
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
