// One lane: transform engine, multiply pass, peak unit and its two work banks.
module acq_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // COMMANDS
  input  logic               cmd_load,
  input  logic               cmd_transform,
  input  logic               cmd_inverse,
  input  logic               cmd_multiply,
  input  logic [10:0]        cmd_shift,
  input  logic               cmd_pair_swap,
  input  logic               cmd_copy_spectrum,
  input  logic               cmd_copy_code,
  output logic               busy,

  // LOAD STREAM
  input  logic               load_valid,
  input  logic [10:0]        load_index,
  input  logic signed [15:0] load_i,
  input  logic signed [15:0] load_q,

  // TWIDDLES
  output logic               twiddle_request,
  output logic [10:0]        twiddle_index,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [15:0] twiddle_sin,

  // SPECTRUM READ
  output logic               spectrum_read,
  output logic [10:0]        spectrum_element,
  input  logic [31:0]        spectrum_data0,
  input  logic [31:0]        spectrum_data1,

  // CODE READ
  output logic               code_read,
  output logic [8:0]         code_address,
  input  logic [63:0]        code_data,

  // SPECTRUM WRITE
  output logic               spectrum_write,
  output logic [9:0]         spectrum_address,
  output logic [31:0]        spectrum_write_data0,
  output logic [31:0]        spectrum_write_data1,

  // CODE WRITE
  output logic               code_write,
  output logic [8:0]         code_write_address,
  output logic [63:0]        code_write_data,

  output logic [3:0]         exponent,

  // PEAK RESULT
  output logic               result_valid,
  output logic [15:0]        result_best,
  output logic [15:0]        result_second,
  output logic [10:0]        result_phase
);

  // COMMAND ACCEPT
  logic start_load;
  logic start_transform;
  logic start_inverse;
  logic start_multiply;
  logic start_copy_spectrum;
  logic start_copy_code;
  logic start;
  logic fft_done;
  logic peak_done;
  logic peak_wait;        // inverse transform running until its result

  assign start_load = cmd_load && !busy;
  assign start_transform = cmd_transform && !busy;
  assign start_inverse = cmd_transform && cmd_inverse && !busy;
  assign start_multiply = cmd_multiply && !busy;
  assign start_copy_spectrum = cmd_copy_spectrum && !busy;
  assign start_copy_code = cmd_copy_code && !busy;
  assign start = start_load || start_transform || start_multiply || start_copy_spectrum || start_copy_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      peak_wait <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      peak_wait <= start_inverse;
    end else if (peak_done || (fft_done && !peak_wait)) begin
      busy <= 1'b0;
      peak_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (3'(cmd_load) + 3'(cmd_transform) + 3'(cmd_multiply) + 3'(cmd_copy_spectrum) + 3'(cmd_copy_code) <= 3'd1);
    end
  end

  // PEAK CLOCK
  // The peak clock runs from the clear pulse to two edges after done, so
  // that done itself returns to 0 before the clock stops.
  logic peak_enable;
  logic peak_stopping;
  logic peak_clear;
  logic peak_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_enable <= 1'b0;
      peak_stopping <= 1'b0;
      peak_clear <= 1'b0;
    end else begin
      peak_clear <= start_inverse;
      peak_stopping <= peak_done;
      if (start_inverse) begin
        peak_enable <= 1'b1;
      end else if (peak_stopping) begin
        peak_enable <= 1'b0;
      end
    end
  end

  acq_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // MULTIPLY PASS
  logic               product_valid;
  logic               product_last;
  logic [10:0]        product_position;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [7:0]  coefficient_i;
  logic signed [7:0]  coefficient_q;

  acq_specmul u_specmul (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start_multiply),
    .shift            (cmd_shift),
    .pair_swap        (cmd_pair_swap),
    .spectrum_read    (spectrum_read),
    .spectrum_element (spectrum_element),
    .spectrum_data0   (spectrum_data0),
    .spectrum_data1   (spectrum_data1),
    .code_read        (code_read),
    .code_address     (code_address),
    .code_data        (code_data),
    .product_valid    (product_valid),
    .product_last     (product_last),
    .product_position (product_position),
    .operand_i        (operand_i),
    .operand_q        (operand_q),
    .coefficient_i    (coefficient_i),
    .coefficient_q    (coefficient_q)
  );

  // TRANSFORM ENGINE
  logic               work_rd_en;
  logic [9:0]         work_rd_addr0;
  logic [9:0]         work_rd_addr1;
  logic [31:0]        work_rd_data0;
  logic [31:0]        work_rd_data1;
  logic               work_wr_en0;
  logic               work_wr_en1;
  logic [9:0]         work_wr_addr0;
  logic [9:0]         work_wr_addr1;
  logic [31:0]        work_wr_data0;
  logic [31:0]        work_wr_data1;
  logic               peak_valid;
  logic signed [15:0] peak_a_i;
  logic signed [15:0] peak_a_q;
  logic signed [15:0] peak_b_i;
  logic signed [15:0] peak_b_q;
  logic [9:0]         peak_phase;
  logic               peak_finish;

  acq_fft u_fft (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start_load           (start_load),
    .start_transform      (start_transform),
    .start_multiply       (start_multiply),
    .start_copy_spectrum  (start_copy_spectrum),
    .start_copy_code      (start_copy_code),
    .inverse              (cmd_inverse),
    .done                 (fft_done),
    .load_valid           (load_valid),
    .load_index           (load_index),
    .load_i               (load_i),
    .load_q               (load_q),
    .product_valid        (product_valid),
    .product_last         (product_last),
    .product_position     (product_position),
    .operand_i            (operand_i),
    .operand_q            (operand_q),
    .coefficient_i        (coefficient_i),
    .coefficient_q        (coefficient_q),
    .twiddle_request      (twiddle_request),
    .twiddle_index        (twiddle_index),
    .twiddle_cos          (twiddle_cos),
    .twiddle_sin          (twiddle_sin),
    .work_rd_en           (work_rd_en),
    .work_rd_addr0        (work_rd_addr0),
    .work_rd_addr1        (work_rd_addr1),
    .work_rd_data0        (work_rd_data0),
    .work_rd_data1        (work_rd_data1),
    .work_wr_en0          (work_wr_en0),
    .work_wr_en1          (work_wr_en1),
    .work_wr_addr0        (work_wr_addr0),
    .work_wr_addr1        (work_wr_addr1),
    .work_wr_data0        (work_wr_data0),
    .work_wr_data1        (work_wr_data1),
    .spectrum_write       (spectrum_write),
    .spectrum_address     (spectrum_address),
    .spectrum_write_data0 (spectrum_write_data0),
    .spectrum_write_data1 (spectrum_write_data1),
    .code_write           (code_write),
    .code_write_address   (code_write_address),
    .code_write_data      (code_write_data),
    .peak_valid           (peak_valid),
    .peak_a_i             (peak_a_i),
    .peak_a_q             (peak_a_q),
    .peak_b_i             (peak_b_i),
    .peak_b_q             (peak_b_q),
    .peak_phase           (peak_phase),
    .peak_finish          (peak_finish),
    .exponent             (exponent)
  );

  // WORK BANKS
  acq_sram_2p_1024x32 u_work0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (work_wr_en0),
    .wr_addr (work_wr_addr0),
    .wr_data (work_wr_data0),
    .rd_en   (work_rd_en),
    .rd_addr (work_rd_addr0),
    .rd_data (work_rd_data0)
  );

  acq_sram_2p_1024x32 u_work1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (work_wr_en1),
    .wr_addr (work_wr_addr1),
    .wr_data (work_wr_data1),
    .rd_en   (work_rd_en),
    .rd_addr (work_rd_addr1),
    .rd_data (work_rd_data1)
  );

  // PEAK UNIT
  acq_peak u_peak (
    .clk           (peak_clk),
    .rst_n         (rst_n),
    .clear         (peak_clear),
    .entry_valid   (peak_valid),
    .entry_a_i     (peak_a_i),
    .entry_a_q     (peak_a_q),
    .entry_b_i     (peak_b_i),
    .entry_b_q     (peak_b_q),
    .entry_phase   (peak_phase),
    .finish        (peak_finish),
    .done          (peak_done),
    .best          (result_best),
    .best_phase    (result_phase),
    .second        (result_second)
  );

  assign result_valid = peak_done;

endmodule
