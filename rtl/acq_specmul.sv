// Shifted spectrum reads and code bin selection for the multiply pass of one lane.
module acq_specmul (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [10:0]        shift,         // m mod 2048, sampled with start
  input  logic               pair_swap,     // sampled with start

  // SPECTRUM AND CODE READS
  output logic               spectrum_read,
  output logic [10:0]        spectrum_element,
  input  logic [31:0]        spectrum_data0,
  input  logic [31:0]        spectrum_data1,
  output logic               code_read,
  output logic [8:0]         code_address,
  input  logic [63:0]        code_data,

  // FACTORS, in cycle 3 of each element
  output logic               product_valid,
  output logic               product_last,
  output logic [10:0]        product_position,
  output logic signed [15:0] operand_i,
  output logic signed [15:0] operand_q,
  output logic signed [7:0]  coefficient_i,
  output logic signed [7:0]  coefficient_q
);

  // SEQUENCE
  // Bins go in pairs, (2i, 2i + 1) or (2i + 1, 2i) with the pair swap, and
  // one code word covers the four bins that follow its read.
  logic        running;
  logic [10:0] step;
  logic [10:0] shift_q;
  logic        pair_swap_q;
  logic [10:0] bin;

  assign bin = step ^ {10'd0, pair_swap_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 11'd0;
      shift_q <= 11'd0;
      pair_swap_q <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= 11'd0;
      shift_q <= shift;
      pair_swap_q <= pair_swap;
    end else if (running) begin
      step <= step + 11'd1;
      if (&step) begin
        running <= 1'b0;
      end
    end
  end

  // READ REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_read <= 1'b0;
      code_read <= 1'b0;
    end else begin
      spectrum_read <= running;
      code_read <= running && step[1:0] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    spectrum_element <= bin + shift_q;
    code_address <= step[10:2];
  end

  // DATA ALIGNMENT
  // Read data arrive three cycles after the read is presented.
  logic [3:0]        valid_delay;
  logic [3:0]        last_delay;
  logic [3:0]        bank_delay;
  logic [3:0][10:0]  bin_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 4'd0;
      last_delay <= 4'd0;
    end else begin
      valid_delay <= {valid_delay[2:0], running};
      last_delay <= {last_delay[2:0], running && (&step)};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[2:0], bin[0] ^ shift_q[0]};
    bin_delay <= {bin_delay[2:0], bin};
  end

  // FACTOR SELECT
  logic [31:0] spectrum_word;
  logic [15:0] code_bin;

  assign spectrum_word = bank_delay[3] ? spectrum_data1 : spectrum_data0;
  assign code_bin = code_data[16 * bin_delay[3][1:0] +: 16];

  assign product_valid = valid_delay[3];
  assign product_last = last_delay[3];
  assign product_position = bin_delay[3];
  assign operand_i = spectrum_word[15:0];
  assign operand_q = spectrum_word[31:16];
  assign coefficient_i = code_bin[7:0];
  assign coefficient_q = code_bin[15:8];

endmodule
