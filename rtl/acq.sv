// GPS L1 C/A FFT acquisition engine, top level.
module acq #(
  parameter int LANES = 2
) (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        hclk,
  input  logic        hresetn,

  // SAMPLE PORT
  input  logic        smp_valid,
  input  logic [3:0]  smp_data,

  // CHANNEL MANAGER
  input  logic        cm_req_valid,
  output logic        cm_req_ready,
  input  logic [31:0] cm_req_data,
  output logic        cm_res_valid,
  input  logic        cm_res_ready,
  output logic [63:0] cm_res_data,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Lane 1 is always instantiated so that its hierarchy keeps the names the
  // floorplan relies on. With LANES = 1 nothing reads its outputs and its clock
  // stays off, so synthesis removes it.
  localparam logic [1:0] LANE_MASK   = (LANES == 2) ? 2'b11 : 2'b01;
  localparam int         CODE_WRITER = LANES - 1;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESET
  logic engine_rst_n;

  acq_reset_sync u_reset_sync (
    .clk       (clk_acq),
    .rst_pin_n (rst_acq_n),
    .test_mode (test_mode),
    .rst_n     (engine_rst_n)
  );

  // SEQUENCER
  logic                   config_fetch;
  logic                   config_ready;
  logic                   config_half_bin_enable;
  logic signed [3:0]      config_doppler_centre;
  logic                   status_engine_ready;
  logic                   status_busy;
  logic                   capture_start;
  logic                   capture_done;
  logic                   capture_read_start;
  logic                   capture_read_rotate;
  logic                   capture_read_busy;
  logic                   codegen_start;
  logic [4:0]             codegen_prn_index;
  logic                   codegen_busy;
  logic [LANES-1:0]       seq_lane_clock_enable;
  logic                   capture_clock_enable;
  logic                   codegen_clock_enable;
  logic [LANES-1:0]       seq_load_from_capture;
  logic [LANES-1:0]       seq_load_from_code;
  logic [LANES-1:0]       seq_cmd_load;
  logic [LANES-1:0]       seq_cmd_transform;
  logic [LANES-1:0]       seq_cmd_inverse;
  logic [LANES-1:0]       seq_cmd_multiply;
  logic [LANES-1:0][10:0] seq_cmd_shift;
  logic [LANES-1:0]       seq_cmd_pair_swap;
  logic [LANES-1:0]       seq_cmd_copy_spectrum;
  logic [LANES-1:0]       seq_cmd_copy_code;
  logic                   spectrum_write;
  logic [9:0]             spectrum_address;

  // per-lane signals, lane 1 idle with LANES = 1
  logic [1:0]             lane_clk;
  logic [1:0]             lane_clock_enable;
  logic [1:0]             load_from_capture;
  logic [1:0]             load_from_code;
  logic [1:0]             cmd_load;
  logic [1:0]             cmd_transform;
  logic [1:0]             cmd_inverse;
  logic [1:0]             cmd_multiply;
  logic [1:0][10:0]       cmd_shift;
  logic [1:0]             cmd_pair_swap;
  logic [1:0]             cmd_copy_spectrum;
  logic [1:0]             cmd_copy_code;
  logic [1:0]             lane_busy;
  logic [1:0]             load_valid;
  logic [1:0][10:0]       load_index;
  logic [1:0][15:0]       load_i;
  logic [1:0][15:0]       load_q;
  logic [1:0]             lane_twiddle_request;
  logic [1:0][10:0]       lane_twiddle_index;
  logic [1:0]             lane_spectrum_read;
  logic [1:0][10:0]       lane_spectrum_element;
  logic [1:0]             lane_code_read;
  logic [1:0][8:0]        lane_code_address;
  logic [1:0]             lane_spectrum_write;
  logic [1:0][9:0]        lane_spectrum_address;
  logic [1:0][31:0]       lane_spectrum_write_data0;
  logic [1:0][31:0]       lane_spectrum_write_data1;
  logic [1:0]             lane_code_write;
  logic [1:0][8:0]        lane_code_write_address;
  logic [1:0][63:0]       lane_code_write_data;
  logic [1:0][3:0]        lane_exponent;
  logic [1:0]             lane_result_valid;
  logic [1:0][15:0]       lane_result_best;
  logic [1:0][15:0]       lane_result_second;
  logic [1:0][10:0]       lane_result_phase;

  acq_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                    (clk_acq),
    .rst_n                  (engine_rst_n),
    .cm_req_valid           (cm_req_valid),
    .cm_req_ready           (cm_req_ready),
    .cm_req_data            (cm_req_data),
    .cm_res_valid           (cm_res_valid),
    .cm_res_ready           (cm_res_ready),
    .cm_res_data            (cm_res_data),
    .config_fetch           (config_fetch),
    .config_ready           (config_ready),
    .config_half_bin_enable (config_half_bin_enable),
    .config_doppler_centre  (config_doppler_centre),
    .status_engine_ready    (status_engine_ready),
    .status_busy            (status_busy),
    .capture_start          (capture_start),
    .capture_done           (capture_done),
    .capture_read_start     (capture_read_start),
    .capture_read_rotate    (capture_read_rotate),
    .capture_read_busy      (capture_read_busy),
    .codegen_start          (codegen_start),
    .codegen_prn_index      (codegen_prn_index),
    .codegen_busy           (codegen_busy),
    .lane_clock_enable      (seq_lane_clock_enable),
    .capture_clock_enable   (capture_clock_enable),
    .codegen_clock_enable   (codegen_clock_enable),
    .load_from_capture      (seq_load_from_capture),
    .load_from_code         (seq_load_from_code),
    .cmd_load               (seq_cmd_load),
    .cmd_transform          (seq_cmd_transform),
    .cmd_inverse            (seq_cmd_inverse),
    .cmd_multiply           (seq_cmd_multiply),
    .cmd_shift              (seq_cmd_shift),
    .cmd_pair_swap          (seq_cmd_pair_swap),
    .cmd_copy_spectrum      (seq_cmd_copy_spectrum),
    .cmd_copy_code          (seq_cmd_copy_code),
    .lane_busy              (lane_busy[LANES-1:0]),
    .lane_exponent          (lane_exponent[LANES-1:0]),
    .lane_result_valid      (lane_result_valid[LANES-1:0]),
    .lane_result_best       (lane_result_best[LANES-1:0]),
    .lane_result_second     (lane_result_second[LANES-1:0]),
    .lane_result_phase      (lane_result_phase[LANES-1:0]),
    .lane_spectrum_read     (lane_spectrum_read[LANES-1:0]),
    .lane_spectrum_element  (lane_spectrum_element[LANES-1:0]),
    .spectrum_write         (spectrum_write),
    .spectrum_address       (spectrum_address)
  );

  assign lane_clock_enable = 2'(seq_lane_clock_enable);
  assign load_from_capture = 2'(seq_load_from_capture);
  assign load_from_code    = 2'(seq_load_from_code);
  assign cmd_load          = 2'(seq_cmd_load);
  assign cmd_transform     = 2'(seq_cmd_transform);
  assign cmd_inverse       = 2'(seq_cmd_inverse);
  assign cmd_multiply      = 2'(seq_cmd_multiply);
  assign cmd_shift         = 22'(seq_cmd_shift);
  assign cmd_pair_swap     = 2'(seq_cmd_pair_swap);
  assign cmd_copy_spectrum = 2'(seq_cmd_copy_spectrum);
  assign cmd_copy_code     = 2'(seq_cmd_copy_code);

  // AHB SLAVE AND CONFIGURATION
  acq_ahb u_ahb (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hrdata                 (hrdata),
    .hresp                  (hresp),
    .clk_acq                (clk_acq),
    .acq_rst_n              (engine_rst_n),
    .config_fetch           (config_fetch),
    .config_ready           (config_ready),
    .config_half_bin_enable (config_half_bin_enable),
    .config_doppler_centre  (config_doppler_centre),
    .status_engine_ready    (status_engine_ready),
    .status_busy            (status_busy)
  );

  // CLOCK GATES
  logic capture_clk;
  logic codegen_clk;

  acq_clock_gate u_gate_lane0 (
    .clk         (clk_acq),
    .enable      (lane_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  acq_clock_gate u_gate_lane1 (
    .clk         (clk_acq),
    .enable      (lane_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  acq_clock_gate u_gate_capture (
    .clk         (clk_acq),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  acq_clock_gate u_gate_codegen (
    .clk         (clk_acq),
    .enable      (codegen_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (codegen_clk)
  );

  // SAMPLE ALIGNMENT
  // The capture start leaves a register two cycles after the request is
  // taken, so the samples pass two registers as well. The first sample after
  // the take then stays sample 0 of the snapshot.
  logic       smp_valid_stage1_q;
  logic       smp_valid_stage2_q;
  logic [3:0] smp_data_stage1_q;
  logic [3:0] smp_data_stage2_q;

  always_ff @(posedge clk_acq or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      smp_valid_stage1_q <= 1'b0;
      smp_valid_stage2_q <= 1'b0;
    end else begin
      smp_valid_stage1_q <= smp_valid;
      smp_valid_stage2_q <= smp_valid_stage1_q;
    end
  end

  always_ff @(posedge clk_acq) begin
    smp_data_stage1_q <= smp_data;
    smp_data_stage2_q <= smp_data_stage1_q;
  end

  // CAPTURE
  logic               capture_twiddle_request;
  logic [10:0]        capture_twiddle_index;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic               capture_sample_valid;
  logic [10:0]        capture_sample_index;
  logic signed [15:0] capture_sample_i;
  logic signed [15:0] capture_sample_q;
  logic               snap_en;
  logic               snap_wr;
  logic [7:0]         snap_addr;
  logic [31:0]        snap_wr_data;
  logic [31:0]        snap_rd_data;

  acq_capture u_capture (
    .clk             (capture_clk),
    .rst_n           (engine_rst_n),
    .smp_valid       (smp_valid_stage2_q),
    .smp_data        (smp_data_stage2_q),
    .start           (capture_start),
    .capture_done    (capture_done),
    .read_start      (capture_read_start),
    .read_rotate     (capture_read_rotate),
    .read_busy       (capture_read_busy),
    .twiddle_index   (capture_twiddle_index),
    .twiddle_request (capture_twiddle_request),
    .twiddle_cos     (twiddle_cos),
    .twiddle_sin     (twiddle_sin),
    .sample_valid    (capture_sample_valid),
    .sample_index    (capture_sample_index),
    .sample_i        (capture_sample_i),
    .sample_q        (capture_sample_q),
    .snap_en         (snap_en),
    .snap_wr         (snap_wr),
    .snap_addr       (snap_addr),
    .snap_wr_data    (snap_wr_data),
    .snap_rd_data    (snap_rd_data)
  );

  acq_sram_1p_256x32 u_snap (
    .clk     (clk_acq),
    .rst_n   (engine_rst_n),
    .en      (snap_en),
    .wr      (snap_wr),
    .addr    (snap_addr),
    .wr_data (snap_wr_data),
    .rd_data (snap_rd_data)
  );

  // CODE GENERATOR
  logic        code_valid;
  logic [10:0] code_index;
  logic        code_chip;

  acq_codegen u_codegen (
    .clk       (codegen_clk),
    .rst_n     (engine_rst_n),
    .start     (codegen_start),
    .prn_index (codegen_prn_index),
    .valid     (code_valid),
    .index     (code_index),
    .chip      (code_chip),
    .busy      (codegen_busy)
  );

  // LOAD STREAMS
  // A chip of 0 loads as +8192 and a chip of 1 as -8192.
  logic signed [15:0] code_value;

  assign code_value = code_chip ? -16'sd8192 : 16'sd8192;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      load_valid[lane] = (load_from_capture[lane] && capture_sample_valid) || (load_from_code[lane] && code_valid);
      if (load_from_code[lane]) begin
        load_index[lane] = code_index;
        load_i[lane]     = code_value;
        load_q[lane]     = 16'sd0;
      end else begin
        load_index[lane] = capture_sample_index;
        load_i[lane]     = capture_sample_i;
        load_q[lane]     = capture_sample_q;
      end
    end
  end

  // TWIDDLE TABLE
  // Lanes in lockstep present one index, and the capture unit gets the table
  // while no lane asks for it.
  logic [1:0]  twiddle_request;
  logic [10:0] twiddle_index;

  assign twiddle_request = lane_twiddle_request & LANE_MASK;

  always_comb begin
    if (twiddle_request[0]) begin
      twiddle_index = lane_twiddle_index[0];
    end else if (twiddle_request[1]) begin
      twiddle_index = lane_twiddle_index[1];
    end else begin
      twiddle_index = capture_twiddle_index;
    end
  end

  acq_twiddle u_twiddle (
    .clk       (clk_acq),
    .index     (twiddle_index),
    .cos_value (twiddle_cos),
    .sin_value (twiddle_sin)
  );

  // SPECTRUM BANKS
  // Bank b serves the lane whose element has bit 0 equal to b. The lanes'
  // reads of one cycle always fall in different banks.
  logic [1:0]       spectrum_read;
  logic [1:0][1:0]  bank_hit;          // [bank][lane]
  logic [1:0]       bank_read;
  logic [1:0][9:0]  bank_read_address;
  logic [1:0][31:0] bank_read_data;
  logic [1:0]       spectrum_copy;
  logic [31:0]      spectrum_write_data0;
  logic [31:0]      spectrum_write_data1;

  assign spectrum_read = lane_spectrum_read & LANE_MASK;
  assign spectrum_copy = lane_spectrum_write & LANE_MASK;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_select
    assign bank_hit[bank][0]       = spectrum_read[0] && (lane_spectrum_element[0][0] == 1'(bank));
    assign bank_hit[bank][1]       = spectrum_read[1] && (lane_spectrum_element[1][0] == 1'(bank));
    assign bank_read[bank]         = |bank_hit[bank];
    assign bank_read_address[bank] = bank_hit[bank][0] ? lane_spectrum_element[0][10:1] : lane_spectrum_element[1][10:1];
  end

  assign spectrum_write       = |spectrum_copy;
  assign spectrum_address     = spectrum_copy[1] ? lane_spectrum_address[1] : lane_spectrum_address[0];
  assign spectrum_write_data0 = spectrum_copy[1] ? lane_spectrum_write_data0[1] : lane_spectrum_write_data0[0];
  assign spectrum_write_data1 = spectrum_copy[1] ? lane_spectrum_write_data1[1] : lane_spectrum_write_data1[0];

  acq_sram_2p_1024x32 u_spec0 (
    .clk     (clk_acq),
    .rst_n   (engine_rst_n),
    .wr_en   (spectrum_write),
    .wr_addr (spectrum_address),
    .wr_data (spectrum_write_data0),
    .rd_en   (bank_read[0]),
    .rd_addr (bank_read_address[0]),
    .rd_data (bank_read_data[0])
  );

  acq_sram_2p_1024x32 u_spec1 (
    .clk     (clk_acq),
    .rst_n   (engine_rst_n),
    .wr_en   (spectrum_write),
    .wr_addr (spectrum_address),
    .wr_data (spectrum_write_data1),
    .rd_en   (bank_read[1]),
    .rd_addr (bank_read_address[1]),
    .rd_data (bank_read_data[1])
  );

  // CODE SPECTRUM MEMORY
  // The highest lane copies the code spectrum, and the lanes in lockstep read
  // one word every 4 cycles in the multiply pass.
  logic [1:0]  code_read;
  logic        code_en;
  logic        code_wr;
  logic [8:0]  code_address;
  logic [63:0] code_read_data;

  assign code_read = lane_code_read & LANE_MASK;
  assign code_wr   = lane_code_write[CODE_WRITER];
  assign code_en   = (|code_read) || code_wr;

  always_comb begin
    if (code_wr) begin
      code_address = lane_code_write_address[CODE_WRITER];
    end else if (code_read[0]) begin
      code_address = lane_code_address[0];
    end else begin
      code_address = lane_code_address[1];
    end
  end

  acq_sram_1p_512x64 u_code (
    .clk     (clk_acq),
    .rst_n   (engine_rst_n),
    .en      (code_en),
    .wr      (code_wr),
    .addr    (code_address),
    .wr_data (lane_code_write_data[CODE_WRITER]),
    .rd_data (code_read_data)
  );

  // LANES
  acq_lane u_lane0 (
    .clk                  (lane_clk[0]),
    .rst_n                (engine_rst_n),
    .scan_en              (scan_en),
    .cmd_load             (cmd_load[0]),
    .cmd_transform        (cmd_transform[0]),
    .cmd_inverse          (cmd_inverse[0]),
    .cmd_multiply         (cmd_multiply[0]),
    .cmd_shift            (cmd_shift[0]),
    .cmd_pair_swap        (cmd_pair_swap[0]),
    .cmd_copy_spectrum    (cmd_copy_spectrum[0]),
    .cmd_copy_code        (cmd_copy_code[0]),
    .busy                 (lane_busy[0]),
    .load_valid           (load_valid[0]),
    .load_index           (load_index[0]),
    .load_i               (load_i[0]),
    .load_q               (load_q[0]),
    .twiddle_request      (lane_twiddle_request[0]),
    .twiddle_index        (lane_twiddle_index[0]),
    .twiddle_cos          (twiddle_cos),
    .twiddle_sin          (twiddle_sin),
    .spectrum_read        (lane_spectrum_read[0]),
    .spectrum_element     (lane_spectrum_element[0]),
    .spectrum_data0       (bank_read_data[0]),
    .spectrum_data1       (bank_read_data[1]),
    .code_read            (lane_code_read[0]),
    .code_address         (lane_code_address[0]),
    .code_data            (code_read_data),
    .spectrum_write       (lane_spectrum_write[0]),
    .spectrum_address     (lane_spectrum_address[0]),
    .spectrum_write_data0 (lane_spectrum_write_data0[0]),
    .spectrum_write_data1 (lane_spectrum_write_data1[0]),
    .code_write           (lane_code_write[0]),
    .code_write_address   (lane_code_write_address[0]),
    .code_write_data      (lane_code_write_data[0]),
    .exponent             (lane_exponent[0]),
    .result_valid         (lane_result_valid[0]),
    .result_best          (lane_result_best[0]),
    .result_second        (lane_result_second[0]),
    .result_phase         (lane_result_phase[0])
  );

  acq_lane u_lane1 (
    .clk                  (lane_clk[1]),
    .rst_n                (engine_rst_n),
    .scan_en              (scan_en),
    .cmd_load             (cmd_load[1]),
    .cmd_transform        (cmd_transform[1]),
    .cmd_inverse          (cmd_inverse[1]),
    .cmd_multiply         (cmd_multiply[1]),
    .cmd_shift            (cmd_shift[1]),
    .cmd_pair_swap        (cmd_pair_swap[1]),
    .cmd_copy_spectrum    (cmd_copy_spectrum[1]),
    .cmd_copy_code        (cmd_copy_code[1]),
    .busy                 (lane_busy[1]),
    .load_valid           (load_valid[1]),
    .load_index           (load_index[1]),
    .load_i               (load_i[1]),
    .load_q               (load_q[1]),
    .twiddle_request      (lane_twiddle_request[1]),
    .twiddle_index        (lane_twiddle_index[1]),
    .twiddle_cos          (twiddle_cos),
    .twiddle_sin          (twiddle_sin),
    .spectrum_read        (lane_spectrum_read[1]),
    .spectrum_element     (lane_spectrum_element[1]),
    .spectrum_data0       (bank_read_data[0]),
    .spectrum_data1       (bank_read_data[1]),
    .code_read            (lane_code_read[1]),
    .code_address         (lane_code_address[1]),
    .code_data            (code_read_data),
    .spectrum_write       (lane_spectrum_write[1]),
    .spectrum_address     (lane_spectrum_address[1]),
    .spectrum_write_data0 (lane_spectrum_write_data0[1]),
    .spectrum_write_data1 (lane_spectrum_write_data1[1]),
    .code_write           (lane_code_write[1]),
    .code_write_address   (lane_code_write_address[1]),
    .code_write_data      (lane_code_write_data[1]),
    .exponent             (lane_exponent[1]),
    .result_valid         (lane_result_valid[1]),
    .result_best          (lane_result_best[1]),
    .result_second        (lane_result_second[1]),
    .result_phase         (lane_result_phase[1])
  );

  // ASSERTIONS
  always_ff @(posedge clk_acq) begin
    if (engine_rst_n) begin
      assert (!(spectrum_read[0] && spectrum_read[1] &&
                (lane_spectrum_element[0][0] == lane_spectrum_element[1][0])));
      assert (!(twiddle_request[0] && twiddle_request[1] &&
                (lane_twiddle_index[0] != lane_twiddle_index[1])));
      assert (!(code_read[0] && code_read[1] && (lane_code_address[0] != lane_code_address[1])));
      assert (!((|code_read) && code_wr));
      assert ((lane_code_write & LANE_MASK & ~(2'b01 << CODE_WRITER)) == 2'b00);
      assert (!(capture_twiddle_request && (|twiddle_request)));
      assert (!(spectrum_copy[0] && spectrum_copy[1]));
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(spectrum_write && bank_read[bank] && (bank_read_address[bank] == spectrum_address)));
      end
    end
  end

endmodule
