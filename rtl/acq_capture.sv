// Snapshot capture into the sample memory and its read-out as 16-bit complex samples.
module acq_capture (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               smp_valid,
  input  logic [3:0]         smp_data,

  input  logic               start,
  output logic               capture_done,

  input  logic               read_start,
  input  logic               read_rotate,
  output logic               read_busy,
  output logic [10:0]        twiddle_index,
  output logic               twiddle_request,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [15:0] twiddle_sin,
  output logic               sample_valid,
  output logic [10:0]        sample_index,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q,

  output logic               snap_en,
  output logic               snap_wr,
  output logic [7:0]         snap_addr,
  output logic [31:0]        snap_wr_data,
  input  logic [31:0]        snap_rd_data
);

  // SAMPLE PORT REGISTERS
  logic       smp_valid_q;
  logic [3:0] smp_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
  end

  // CAPTURE
  // Capture opens one cycle after start, because in the cycle after start the
  // port register still holds the sample of the start cycle itself.
  logic        start_q;
  logic        capturing_q;
  logic [10:0] capture_count_q;
  logic [31:0] pack_q;
  logic        write_q;
  logic [7:0]  write_address_q;
  logic        done_q;
  logic        accept;

  assign accept = capturing_q && smp_valid_q && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q         <= 1'b0;
      capturing_q     <= 1'b0;
      capture_count_q <= '0;
      write_q         <= 1'b0;
      done_q          <= 1'b0;
    end else begin
      start_q <= start;
      write_q <= accept && (capture_count_q[2:0] == 3'd7);

      if (start) begin
        capturing_q     <= 1'b0;
        capture_count_q <= '0;
        done_q          <= 1'b0;
      end else begin
        if (start_q) begin
          capturing_q <= 1'b1;
        end else if (accept && capture_count_q == 11'd2047) begin
          capturing_q <= 1'b0;
        end

        if (accept) begin
          capture_count_q <= capture_count_q + 11'd1;
        end

        if (write_q && write_address_q == 8'd255) begin
          done_q <= 1'b1;
        end
      end
    end
  end

  // Samples enter at the top, so after eight of them sample 0 sits in bits 3:0.
  always_ff @(posedge clk) begin
    if (accept) begin
      pack_q          <= {smp_data_q, pack_q[31:4]};
      write_address_q <= capture_count_q[10:3];
    end
  end

  assign capture_done = done_q;

  // READ-OUT SCHEDULE
  // Slot n is in cycle read_start + 1 + n. Its word is read in slot 8w, shows
  // 3 cycles later and stays on the memory output for the 8 samples it holds.
  logic        reading_q;
  logic        rotate_q;
  logic        read_busy_q;
  logic [10:0] read_count_q;
  logic [2:0]  slot_valid_q;
  logic [10:0] twiddle_index_q;
  logic [2:0]  select_early_q;
  logic [2:0]  select_q;
  logic        read_word;

  assign read_word = reading_q && (read_count_q[2:0] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q       <= 1'b0;
      rotate_q        <= 1'b0;
      read_count_q    <= '0;
      slot_valid_q    <= '0;
      twiddle_index_q <= '0;
    end else begin
      if (read_start) begin
        reading_q    <= 1'b1;
        rotate_q     <= read_rotate;
        read_count_q <= '0;
      end else if (reading_q) begin
        reading_q    <= (read_count_q != 11'd2047);
        read_count_q <= read_count_q + 11'd1;
      end

      slot_valid_q <= {slot_valid_q[1:0], reading_q};

      if (read_start) begin
        twiddle_index_q <= '0;
      end else if (slot_valid_q[0]) begin
        twiddle_index_q <= twiddle_index_q + 11'd1;
      end
    end
  end

  // The twiddle table answers three cycles after its index, so the index runs
  // two cycles ahead of the sample select.
  always_ff @(posedge clk) begin
    select_early_q <= twiddle_index_q[2:0];
    select_q       <= select_early_q;
  end

  assign twiddle_index   = twiddle_index_q;
  assign twiddle_request = slot_valid_q[0] && rotate_q;

  // MEMORY PORT
  assign snap_en      = write_q || read_word;
  assign snap_wr      = write_q;
  assign snap_addr    = write_q ? write_address_q : read_count_q[10:3];
  assign snap_wr_data = pack_q;

  // SAMPLE SELECT
  logic [3:0] code_q;
  logic       code_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid_q <= 1'b0;
    end else begin
      code_valid_q <= slot_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    code_q <= snap_rd_data[{select_q, 2'b00} +: 4];
  end

  // TWIDDLE INPUT REGISTERS
  // The twiddle table sits in the middle of the spine, far from this unit, so
  // its values and the matching sample are registered here before any
  // arithmetic.
  logic signed [15:0] twiddle_cos_q;
  logic signed [15:0] twiddle_sin_q;
  logic [3:0]         operand_code_q;
  logic               operand_valid_q;

  always_ff @(posedge clk) begin
    twiddle_cos_q  <= rotate_q ? twiddle_cos : 16'sd16384;
    twiddle_sin_q  <= rotate_q ? twiddle_sin : 16'sd0;
    operand_code_q <= code_q;
  end

  // ROTATION TERMS
  // Plain read-out runs through the same arithmetic with c = 16384 and s = 0,
  // which gives exactly 1024 v.
  logic signed [15:0] cos_in;
  logic signed [15:0] sin_in;
  logic signed [17:0] cos_triple;
  logic signed [17:0] sin_triple;
  logic               sign_i;
  logic               sign_q;
  logic signed [17:0] term_ic_q;     // |vI| c
  logic signed [17:0] term_qs_q;     // |vQ| s
  logic signed [17:0] term_qc_q;     // |vQ| c
  logic signed [17:0] term_is_q;     // |vI| s
  logic               sign_i_q;
  logic               sign_q_q;
  logic               term_valid_q;

  assign cos_in     = twiddle_cos_q;
  assign sin_in     = twiddle_sin_q;
  assign cos_triple = 18'(cos_in) + (18'(cos_in) <<< 1);
  assign sin_triple = 18'(sin_in) + (18'(sin_in) <<< 1);
  assign sign_i     = operand_code_q[3];
  assign sign_q     = operand_code_q[1];

  always_ff @(posedge clk) begin
    term_ic_q <= operand_code_q[2] ? cos_triple : 18'(cos_in);
    term_is_q <= operand_code_q[2] ? sin_triple : 18'(sin_in);
    term_qc_q <= operand_code_q[0] ? cos_triple : 18'(cos_in);
    term_qs_q <= operand_code_q[0] ? sin_triple : 18'(sin_in);
    sign_i_q  <= sign_i;
    sign_q_q  <= sign_q;
  end

  // ROTATION SUMS
  logic signed [17:0] signed_ic;
  logic signed [17:0] signed_qs;
  logic signed [17:0] signed_qc;
  logic signed [17:0] signed_is;
  logic signed [17:0] sum_i_q;
  logic signed [17:0] sum_q_q;
  logic               sum_valid_q;

  assign signed_ic = sign_i_q ? -term_ic_q : term_ic_q;
  assign signed_qs = sign_q_q ? -term_qs_q : term_qs_q;
  assign signed_qc = sign_q_q ? -term_qc_q : term_qc_q;
  assign signed_is = sign_i_q ? -term_is_q : term_is_q;

  always_ff @(posedge clk) begin
    sum_i_q <= signed_ic + signed_qs;
    sum_q_q <= signed_qc - signed_is;
  end

  // ROUNDING
  // Adding 7 to a negative sum and 8 to any other, then shifting, rounds
  // half away from zero with a single adder.
  logic signed [17:0] biased_i;
  logic signed [17:0] biased_q;
  logic [10:0]        output_index_q;
  logic               output_valid_q;
  logic signed [15:0] output_i_q;
  logic signed [15:0] output_q_q;

  assign biased_i = sum_i_q + 18'sd7 + 18'(!sum_i_q[17]);
  assign biased_q = sum_q_q + 18'sd7 + 18'(!sum_q_q[17]);

  always_ff @(posedge clk) begin
    output_i_q <= 16'(biased_i >>> 4);
    output_q_q <= 16'(biased_q >>> 4);
  end

  // OUTPUT CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      term_valid_q   <= 1'b0;
      sum_valid_q    <= 1'b0;
      output_valid_q <= 1'b0;
      output_index_q <= '0;
      read_busy_q    <= 1'b0;
    end else begin
      operand_valid_q <= code_valid_q;
      term_valid_q   <= operand_valid_q;
      sum_valid_q    <= term_valid_q;
      output_valid_q <= sum_valid_q;

      if (read_start) begin
        output_index_q <= '0;
      end else if (output_valid_q) begin
        output_index_q <= output_index_q + 11'd1;
      end

      if (read_start) begin
        read_busy_q <= 1'b1;
      end else if (output_valid_q && output_index_q == 11'd2047) begin
        read_busy_q <= 1'b0;
      end
    end
  end

  assign sample_valid = output_valid_q;
  assign sample_index = output_index_q;
  assign sample_i     = output_i_q;
  assign sample_q     = output_q_q;
  assign read_busy    = read_busy_q;

endmodule
