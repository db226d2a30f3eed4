// Radix-2 transform engine and work-buffer pipeline of one lane.
module acq_fft (
  input  logic               clk,
  input  logic               rst_n,

  // COMMANDS
  input  logic               start_load,
  input  logic               start_transform,
  input  logic               start_multiply,
  input  logic               start_copy_spectrum,
  input  logic               start_copy_code,
  input  logic               inverse,                 // sampled with start_transform
  output logic               done,                    // last write of the command is in its array

  // LOAD STREAM
  input  logic               load_valid,
  input  logic [10:0]        load_index,
  input  logic signed [15:0] load_i,
  input  logic signed [15:0] load_q,

  // MULTIPLY PASS, in cycle 3 of each element
  input  logic               product_valid,
  input  logic               product_last,
  input  logic [10:0]        product_position,
  input  logic signed [15:0] operand_i,
  input  logic signed [15:0] operand_q,
  input  logic signed [7:0]  coefficient_i,
  input  logic signed [7:0]  coefficient_q,

  // TWIDDLES
  output logic               twiddle_request,
  output logic [10:0]        twiddle_index,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [15:0] twiddle_sin,

  // WORK BANKS
  output logic               work_rd_en,
  output logic [9:0]         work_rd_addr0,
  output logic [9:0]         work_rd_addr1,
  input  logic [31:0]        work_rd_data0,
  input  logic [31:0]        work_rd_data1,
  output logic               work_wr_en0,
  output logic               work_wr_en1,
  output logic [9:0]         work_wr_addr0,
  output logic [9:0]         work_wr_addr1,
  output logic [31:0]        work_wr_data0,
  output logic [31:0]        work_wr_data1,

  // SPECTRUM COPY
  output logic               spectrum_write,
  output logic [9:0]         spectrum_address,
  output logic [31:0]        spectrum_write_data0,
  output logic [31:0]        spectrum_write_data1,

  // CODE COPY
  output logic               code_write,
  output logic [8:0]         code_write_address,
  output logic [63:0]        code_write_data,

  // PEAK FEED
  output logic               peak_valid,
  output logic signed [15:0] peak_a_i,
  output logic signed [15:0] peak_a_q,
  output logic signed [15:0] peak_b_i,
  output logic signed [15:0] peak_b_q,
  output logic [9:0]         peak_phase,              // of A, B being 1024 above
  output logic               peak_finish,

  output logic [3:0]         exponent
);

  // One access travels down entry[0] to entry[6], entry[n] being in cycle n
  // of the butterfly loop. Loads and products join at entry[4].
  typedef struct packed {
    logic       copy;          // read for a spectrum or code copy
    logic       write_a;       // A' is written to the bank of A
    logic       write_b;       // B' is written to the other bank
    logic       swap;          // A lies in bank 1
    logic       first;         // first butterfly of a stage
    logic       stage_last;    // last write of a stage, load or multiply pass
    logic       command_last;  // last access of the command
    logic       peak;          // last stage of an inverse transform
    logic       position_top;  // bit 10 of the position of A
    logic [9:0] address0;
    logic [9:0] address1;
  } entry_t;

  localparam logic [3:0] LAST_STAGE = 4'd10;
  localparam logic [2:0] STAGE_GAP = 3'd6;

  // ROUNDING AND SATURATION

  // Clamp to +-32767 with bit tests only, since the value comes straight out
  // of the rounding adder.
  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    logic above;
    logic below;
    above = !value[23] && (|value[22:15]);
    below = value[23] && (!(&value[22:15]) || value[14:0] == 15'd0);
    if (above) begin
      saturate = 16'sd32767;
    end else if (below) begin
      saturate = -16'sd32767;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] round_sum(input logic signed [16:0] value, input logic halve);
    logic signed [16:0] shifted;
    logic               round_up;
    shifted = halve ? {value[16], value[16:1]} : value;
    round_up = halve && value[0] && !value[16];
    round_sum = saturate(24'(shifted) + 24'(round_up));
  endfunction

  function automatic logic signed [15:0] round_product(input logic signed [31:0] value, input logic by_eight, input logic halve);
    logic signed [23:0] shifted;
    logic               round_bit;
    logic               sticky;
    logic               round_up;
    if (by_eight) begin
      shifted = value[31:8];
      round_bit = value[7];
      sticky = |value[6:0];
    end else if (halve) begin
      shifted = 24'($signed(value[31:15]));
      round_bit = value[14];
      sticky = |value[13:0];
    end else begin
      shifted = 24'($signed(value[31:14]));
      round_bit = value[13];
      sticky = |value[12:0];
    end
    round_up = round_bit && (!value[31] || sticky);
    round_product = saturate(shifted + 24'(round_up));
  endfunction

  // Code bin: rnd(v, 8) clamped to +-127, negated for the conjugate
  function automatic logic [7:0] quantize(input logic signed [15:0] value, input logic negate);
    logic               round_up;
    logic signed [8:0]  rounded;
    logic signed [7:0]  clamped;
    round_up = value[7] && (!value[15] || (|value[6:0]));
    rounded = {value[15], value[15:8]} + 9'(round_up);
    if (rounded == 9'sd128) begin
      clamped = 8'sd127;
    end else if (rounded == -9'sd128) begin
      clamped = -8'sd127;
    end else begin
      clamped = rounded[7:0];
    end
    quantize = negate ? -clamped : clamped;
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    for (int index = 0; index < 10; index++) begin
      reverse10[index] = value[9 - index];
    end
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int index = 0; index < 9; index++) begin
      reverse9[index] = value[8 - index];
    end
  endfunction

  // COMMAND STATE
  logic        op_load;
  logic        op_transform;
  logic        op_inverse;
  logic        op_multiply;
  logic        op_copy_spectrum;
  logic        op_copy_code;
  logic        issuing;        // transform or copy reads still to issue
  logic        load_open;      // load samples still to take
  logic [10:0] count;          // butterfly, copy read or load sample
  logic [3:0]  stage;
  logic [9:0]  low_mask;       // half span less one
  logic [10:0] half_span;
  logic [2:0]  stage_wait;
  logic        start;
  logic        issue_butterfly;
  logic        issue_copy;
  logic        take_load;

  assign start = start_load || start_transform || start_multiply || start_copy_spectrum || start_copy_code;
  assign issue_butterfly = issuing && op_transform && stage_wait == 3'd0;
  assign issue_copy = issuing && (op_copy_spectrum || op_copy_code);
  assign take_load = load_open && load_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_load <= 1'b0;
      op_transform <= 1'b0;
      op_inverse <= 1'b0;
      op_multiply <= 1'b0;
      op_copy_spectrum <= 1'b0;
      op_copy_code <= 1'b0;
      issuing <= 1'b0;
      load_open <= 1'b0;
      count <= 11'd0;
      stage <= 4'd0;
      low_mask <= 10'h3ff;
      half_span <= 11'h400;
      stage_wait <= 3'd0;
    end else if (start) begin
      op_load <= start_load;
      op_transform <= start_transform;
      op_inverse <= start_transform && inverse;
      op_multiply <= start_multiply;
      op_copy_spectrum <= start_copy_spectrum;
      op_copy_code <= start_copy_code;
      issuing <= start_transform || start_copy_spectrum || start_copy_code;
      load_open <= start_load;
      count <= 11'd0;
      stage <= 4'd0;
      low_mask <= 10'h3ff;
      half_span <= 11'h400;
      stage_wait <= 3'd0;
    end else begin
      if (stage_wait != 3'd0) begin
        stage_wait <= stage_wait - 3'd1;
      end

      if (issue_butterfly || issue_copy) begin
        count <= {1'b0, count[9:0] + 10'd1};
      end

      // Six idle cycles put the next stage's first read seven cycles after
      // this stage's last read, when the last write is in the array.
      if (issue_butterfly && (&count[9:0])) begin
        if (stage == LAST_STAGE) begin
          issuing <= 1'b0;
        end else begin
          stage <= stage + 4'd1;
          low_mask <= low_mask >> 1;
          half_span <= half_span >> 1;
          stage_wait <= STAGE_GAP;
        end
      end

      if (issue_copy && (&count[9:0])) begin
        issuing <= 1'b0;
      end

      if (take_load) begin
        count <= count + 11'd1;
        if (&count) begin
          load_open <= 1'b0;
        end
      end
    end
  end

  // BANK MAPPING
  // Position p sits in bank parity(p) at address p[9:0]. The butterfly's
  // positions are the count with a zero inserted at bit 10 - stage.
  logic [10:0] position_a;
  logic [10:0] position_b;
  logic        parity_a;
  logic [9:0]  copy_address;
  logic [10:0] twiddle_next;
  entry_t      issue_entry;

  always_comb begin
    position_a = {count[9:0] & ~low_mask, 1'b0} | {1'b0, count[9:0] & low_mask};
    position_b = position_a | half_span;
    parity_a = ^position_a;
    twiddle_next = 11'({count[9:0], 1'b0} << stage);

    // X[2i] and X[2i+1] share address bitrev(i), bins 4w..4w+3 the two
    // addresses {h, bitrev(w)}.
    if (op_copy_spectrum) begin
      copy_address = reverse10(count[9:0]);
    end else begin
      copy_address = {count[0], reverse9(count[9:1])};
    end

    issue_entry = '0;
    if (issue_butterfly) begin
      issue_entry.write_a = 1'b1;
      issue_entry.write_b = 1'b1;
      issue_entry.swap = parity_a;
      issue_entry.first = count[9:0] == 10'd0;
      issue_entry.stage_last = &count[9:0];
      issue_entry.command_last = (&count[9:0]) && stage == LAST_STAGE;
      issue_entry.peak = op_inverse && stage == LAST_STAGE;
      issue_entry.position_top = position_a[10];
      issue_entry.address0 = parity_a ? position_b[9:0] : position_a[9:0];
      issue_entry.address1 = parity_a ? position_a[9:0] : position_b[9:0];
    end else if (issue_copy) begin
      issue_entry.copy = 1'b1;
      issue_entry.swap = ^copy_address;
      issue_entry.command_last = &count[9:0];
      issue_entry.address0 = copy_address;
      issue_entry.address1 = copy_address;
    end
  end

  // LOADS AND PRODUCTS
  // A load sample takes the sum path with no halving, so -32768 would be
  // stored as -32767. Capture and code samples stay within +-8192.
  entry_t join_entry;
  logic   join_valid;

  assign join_valid = take_load || (op_multiply && product_valid);

  always_comb begin
    join_entry = '0;
    if (op_load) begin
      join_entry.write_a = 1'b1;
      join_entry.swap = ^load_index;
      join_entry.stage_last = &count;
      join_entry.command_last = &count;
      join_entry.address0 = load_index[9:0];
      join_entry.address1 = load_index[9:0];
    end else begin
      join_entry.write_b = 1'b1;
      join_entry.swap = !(^product_position);
      join_entry.stage_last = product_last;
      join_entry.command_last = product_last;
      join_entry.address0 = product_position[9:0];
      join_entry.address1 = product_position[9:0];
    end
  end

  // ACCESS PIPELINE
  entry_t [6:0] entry;
  logic         read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      read <= 1'b0;
      twiddle_request <= 1'b0;
      work_wr_en0 <= 1'b0;
      work_wr_en1 <= 1'b0;
    end else begin
      entry[0] <= issue_entry;
      read <= issue_butterfly || issue_copy;
      twiddle_request <= issue_butterfly;

      entry[1] <= entry[0];
      entry[2] <= entry[1];
      entry[3] <= entry[2];
      entry[4] <= join_valid ? join_entry : entry[3];
      entry[5] <= entry[4];
      entry[6] <= entry[5];

      work_wr_en0 <= entry[5].swap ? entry[5].write_b : entry[5].write_a;
      work_wr_en1 <= entry[5].swap ? entry[5].write_a : entry[5].write_b;
    end
  end

  // The table takes three cycles, so the index leaves with the read address
  // and its values arrive in cycle 3 with the read data.
  always_ff @(posedge clk) begin
    twiddle_index <= twiddle_next;
  end

  assign work_rd_en = read;
  assign work_rd_addr0 = entry[0].address0;
  assign work_rd_addr1 = entry[0].address1;
  assign work_wr_addr0 = entry[6].address0;
  assign work_wr_addr1 = entry[6].address1;

  // CYCLE 3: OPERAND SWAP, SUM AND DIFFERENCE
  // The forward transform multiplies by c - js and the inverse transform and
  // the multiply pass by c + js. The sine is negated here for the forward
  // transform, so that the complex product below has fixed signs.
  logic [31:0]        word_a;
  logic [31:0]        word_b;
  logic               forward;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] factor_c;   // twiddle cosine or code I
  logic signed [15:0] factor_s;   // signed twiddle sine or code Q

  assign word_a = entry[3].swap ? work_rd_data1 : work_rd_data0;
  assign word_b = entry[3].swap ? work_rd_data0 : work_rd_data1;
  assign forward = op_transform && !op_inverse;

  always_ff @(posedge clk) begin
    if (op_load) begin
      sum_i <= 17'(load_i);
      sum_q <= 17'(load_q);
    end else begin
      sum_i <= 17'($signed(word_a[15:0])) + 17'($signed(word_b[15:0]));
      sum_q <= 17'($signed(word_a[31:16])) + 17'($signed(word_b[31:16]));
    end

    if (op_multiply) begin
      difference_i <= 17'(operand_i);
      difference_q <= 17'(operand_q);
      factor_c <= 16'(coefficient_i);
      factor_s <= 16'(coefficient_q);
    end else begin
      difference_i <= 17'($signed(word_a[15:0])) - 17'($signed(word_b[15:0]));
      difference_q <= 17'($signed(word_a[31:16])) - 17'($signed(word_b[31:16]));
      factor_c <= twiddle_cos;
      factor_s <= forward ? -twiddle_sin : twiddle_sin;
    end
  end

  // CYCLE 4: PARTIAL PRODUCTS
  // Each difference is split into a signed upper part (bits 16 to 9) and an
  // unsigned lower part (bits 8 to 0), so that the multiply spreads over two
  // cycles.
  logic signed [9:0]  low_i;
  logic signed [9:0]  low_q;
  logic signed [23:0] high_ic;
  logic signed [23:0] high_qs;
  logic signed [23:0] high_qc;
  logic signed [23:0] high_is;
  logic signed [24:0] low_ic;
  logic signed [24:0] low_qs;
  logic signed [24:0] low_qc;
  logic signed [24:0] low_is;
  logic signed [16:0] sum_late_i;
  logic signed [16:0] sum_late_q;

  assign low_i = {1'b0, difference_i[8:0]};
  assign low_q = {1'b0, difference_q[8:0]};

  always_ff @(posedge clk) begin
    high_ic <= $signed(difference_i[16:9]) * factor_c;
    high_qs <= $signed(difference_q[16:9]) * factor_s;
    high_qc <= $signed(difference_q[16:9]) * factor_c;
    high_is <= $signed(difference_i[16:9]) * factor_s;
    low_ic <= low_i * factor_c;
    low_qs <= low_q * factor_s;
    low_qc <= low_q * factor_c;
    low_is <= low_i * factor_s;
    sum_late_i <= sum_i;
    sum_late_q <= sum_q;
  end

  // CYCLE 5: COMPLEX PRODUCT
  // Twiddles and code values are at most 2^14 in magnitude, so the product
  // fits 32 bits.
  logic signed [31:0] combined_i;
  logic signed [31:0] combined_q;
  logic signed [16:0] sum_last_i;
  logic signed [16:0] sum_last_q;

  always_ff @(posedge clk) begin
    combined_i <= (32'(high_ic) <<< 9) + 32'(low_ic) - (32'(high_qs) <<< 9) - 32'(low_qs);
    combined_q <= (32'(high_qc) <<< 9) + 32'(low_qc) + (32'(high_is) <<< 9) + 32'(low_is);
    sum_last_i <= sum_late_i;
    sum_last_q <= sum_late_q;
  end

  // CYCLE 6: ROUNDING, SATURATION AND WRITE SWAP
  logic               halve;          // block floating point decision of the running stage
  logic signed [15:0] output_a_i;
  logic signed [15:0] output_a_q;
  logic signed [15:0] output_b_i;
  logic signed [15:0] output_b_q;

  assign output_a_i = round_sum(sum_last_i, op_transform && halve);
  assign output_a_q = round_sum(sum_last_q, op_transform && halve);
  assign output_b_i = round_product(combined_i, op_multiply, halve);
  assign output_b_q = round_product(combined_q, op_multiply, halve);

  assign work_wr_data0 = entry[6].swap ? {output_b_q, output_b_i} : {output_a_q, output_a_i};
  assign work_wr_data1 = entry[6].swap ? {output_a_q, output_a_i} : {output_b_q, output_b_i};

  // OUTPUT SIZE CHECK
  // Outputs are copied at cycle 6 and their sizes |I| + |Q| compared with
  // 2^14 three cycles later. The next stage rounds its first output at its
  // own cycle 6, four cycles after the decision.
  logic signed [15:0] written_a_i;
  logic signed [15:0] written_a_q;
  logic signed [15:0] written_b_i;
  logic signed [15:0] written_b_q;
  logic [9:0]         written_phase;
  logic               written_check_a;
  logic               written_check_b;
  logic               written_last;
  logic               written_peak;
  logic [14:0]        magnitude_a_i;
  logic [14:0]        magnitude_a_q;
  logic [14:0]        magnitude_b_i;
  logic [14:0]        magnitude_b_q;
  logic               magnitude_check_a;
  logic               magnitude_check_b;
  logic               magnitude_last;
  logic [15:0]        size_a;
  logic [15:0]        size_b;
  logic               size_check_a;
  logic               size_check_b;
  logic               size_last;
  logic               exceed;
  logic               exceed_seen;
  logic [9:0]         address_a;

  assign address_a = entry[6].swap ? entry[6].address1 : entry[6].address0;

  always_ff @(posedge clk) begin
    written_a_i <= output_a_i;
    written_a_q <= output_a_q;
    written_b_i <= output_b_i;
    written_b_q <= output_b_q;
    written_phase <= reverse10({entry[6].position_top, address_a[9:1]});

    magnitude_a_i <= written_a_i[15] ? 15'(-written_a_i) : written_a_i[14:0];
    magnitude_a_q <= written_a_q[15] ? 15'(-written_a_q) : written_a_q[14:0];
    magnitude_b_i <= written_b_i[15] ? 15'(-written_b_i) : written_b_i[14:0];
    magnitude_b_q <= written_b_q[15] ? 15'(-written_b_q) : written_b_q[14:0];

    size_a <= 16'(magnitude_a_i) + 16'(magnitude_a_q);
    size_b <= 16'(magnitude_b_i) + 16'(magnitude_b_q);
  end

  assign exceed = (size_check_a && (size_a[15] || (size_a[14] && (|size_a[13:0]))))
               || (size_check_b && (size_b[15] || (size_b[14] && (|size_b[13:0]))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_check_a <= 1'b0;
      written_check_b <= 1'b0;
      written_last <= 1'b0;
      written_peak <= 1'b0;
      magnitude_check_a <= 1'b0;
      magnitude_check_b <= 1'b0;
      magnitude_last <= 1'b0;
      size_check_a <= 1'b0;
      size_check_b <= 1'b0;
      size_last <= 1'b0;
      exceed_seen <= 1'b0;
      halve <= 1'b0;
      peak_finish <= 1'b0;
    end else begin
      written_check_a <= entry[6].write_a;
      written_check_b <= entry[6].write_b;
      written_last <= entry[6].stage_last && (entry[6].write_a || entry[6].write_b);
      written_peak <= entry[6].peak;
      magnitude_check_a <= written_check_a;
      magnitude_check_b <= written_check_b;
      magnitude_last <= written_last;
      size_check_a <= magnitude_check_a;
      size_check_b <= magnitude_check_b;
      size_last <= magnitude_last;

      if (size_last) begin
        halve <= exceed_seen || exceed;
        exceed_seen <= 1'b0;
      end else begin
        exceed_seen <= exceed_seen || exceed;
      end

      peak_finish <= written_peak && written_last;
    end
  end

  // EXPONENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 4'd0;
    end else if (start_transform) begin
      exponent <= 4'd0;
    end else if (entry[6].first) begin
      exponent <= exponent + 4'(halve);
    end
  end

  // PEAK FEED
  // Position 2i of the last stage holds code phase bitrev(2i), and position
  // 2i + 1 the phase 1024 above it.
  assign peak_valid = written_peak;
  assign peak_a_i = written_a_i;
  assign peak_a_q = written_a_q;
  assign peak_b_i = written_b_i;
  assign peak_b_q = written_b_q;
  assign peak_phase = written_phase;

  // COPY REGISTERS
  logic [31:0] copy_a;
  logic [31:0] copy_b;
  logic        spectrum_last;
  logic        code_step;
  logic        code_half;
  logic        code_last;
  logic [8:0]  code_word;
  logic        code_write_last;

  always_ff @(posedge clk) begin
    if (entry[3].copy) begin
      copy_a <= word_a;
      copy_b <= word_b;
    end
    spectrum_address <= reverse10(entry[3].address0);
    code_half <= entry[3].address0[9];
    code_word <= reverse9(entry[3].address0[8:0]);
    code_write_address <= code_word;
  end

  assign spectrum_write_data0 = copy_a;
  assign spectrum_write_data1 = copy_b;

  // CODE QUANTIZER
  // Bins 4w and 4w + 1 arrive one cycle ahead of 4w + 2 and 4w + 3.
  logic [31:0] code_pair;

  assign code_pair = {quantize(copy_b[31:16], 1'b1), quantize(copy_b[15:0], 1'b0), quantize(copy_a[31:16], 1'b1), quantize(copy_a[15:0], 1'b0)};

  always_ff @(posedge clk) begin
    if (code_step && !code_half) begin
      code_write_data[31:0] <= code_pair;
    end
    if (code_step && code_half) begin
      code_write_data[63:32] <= code_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write <= 1'b0;
      spectrum_last <= 1'b0;
      code_step <= 1'b0;
      code_last <= 1'b0;
      code_write <= 1'b0;
      code_write_last <= 1'b0;
      done <= 1'b0;
    end else begin
      spectrum_write <= entry[3].copy && op_copy_spectrum;
      spectrum_last <= entry[3].copy && op_copy_spectrum && entry[3].command_last;
      code_step <= entry[3].copy && op_copy_code;
      code_last <= entry[3].copy && op_copy_code && entry[3].command_last;
      code_write <= code_step && code_half;
      code_write_last <= code_last;
      done <= (entry[6].command_last && (entry[6].write_a || entry[6].write_b)) || spectrum_last || code_write_last;
    end
  end

  // LOOP CHECKS
  logic stage_end_pending;

  assign stage_end_pending = (entry[1].stage_last && (entry[1].write_a || entry[1].write_b))
                          || (entry[2].stage_last && (entry[2].write_a || entry[2].write_b))
                          || (entry[3].stage_last && (entry[3].write_a || entry[3].write_b))
                          || (entry[4].stage_last && (entry[4].write_a || entry[4].write_b))
                          || (entry[5].stage_last && (entry[5].write_a || entry[5].write_b))
                          || (entry[6].stage_last && (entry[6].write_a || entry[6].write_b));

  // A read presented while the previous stage's last write is still in
  // cycles 1 to 6 would miss that write.
  always_ff @(posedge clk) begin
    if (rst_n && read) begin
      assert (!stage_end_pending);
    end
  end

  // The first rounding of a stage must see the final halving decision.
  always_ff @(posedge clk) begin
    if (rst_n && entry[6].first) begin
      assert (!(written_last || magnitude_last || size_last));
    end
  end

endmodule
