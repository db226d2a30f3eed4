// Request decode, slot schedule and result queue of the acquisition engine.
module acq_seq #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // CHANNEL MANAGER
  input  logic                   cm_req_valid,
  output logic                   cm_req_ready,
  input  logic [31:0]            cm_req_data,
  output logic                   cm_res_valid,
  input  logic                   cm_res_ready,
  output logic [63:0]            cm_res_data,

  // CONFIGURATION AND STATUS
  output logic                   config_fetch,
  input  logic                   config_ready,
  input  logic                   config_half_bin_enable,
  input  logic signed [3:0]      config_doppler_centre,
  output logic                   status_engine_ready,
  output logic                   status_busy,

  // CAPTURE AND CODE GENERATOR
  output logic                   capture_start,
  input  logic                   capture_done,
  output logic                   capture_read_start,
  output logic                   capture_read_rotate,
  input  logic                   capture_read_busy,
  output logic                   codegen_start,
  output logic [4:0]             codegen_prn_index,
  input  logic                   codegen_busy,

  // CLOCK GATES AND LOAD STREAMS
  output logic [LANES-1:0]       lane_clock_enable,
  output logic                   capture_clock_enable,
  output logic                   codegen_clock_enable,
  output logic [LANES-1:0]       load_from_capture,
  output logic [LANES-1:0]       load_from_code,

  // LANE COMMANDS
  output logic [LANES-1:0]       cmd_load,
  output logic [LANES-1:0]       cmd_transform,
  output logic [LANES-1:0]       cmd_inverse,
  output logic [LANES-1:0]       cmd_multiply,
  output logic [LANES-1:0][10:0] cmd_shift,
  output logic [LANES-1:0]       cmd_pair_swap,
  output logic [LANES-1:0]       cmd_copy_spectrum,
  output logic [LANES-1:0]       cmd_copy_code,

  // LANE STATUS AND RESULTS
  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0][3:0]  lane_exponent,
  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0][15:0] lane_result_best,
  input  logic [LANES-1:0][15:0] lane_result_second,
  input  logic [LANES-1:0][10:0] lane_result_phase,

  // SPECTRUM TRAFFIC, FOR THE COPY ORDER CHECK
  input  logic [LANES-1:0]       lane_spectrum_read,
  input  logic [LANES-1:0][10:0] lane_spectrum_element,
  input  logic                   spectrum_write,
  input  logic [9:0]             spectrum_address
);

  // STATES AND SLOT KINDS
  localparam logic [2:0] S_INIT      = 3'd0;
  localparam logic [2:0] S_IDLE      = 3'd1;
  localparam logic [2:0] S_START     = 3'd2;
  localparam logic [2:0] S_CAPTURE   = 3'd3;
  localparam logic [2:0] S_SLOT      = 3'd4;
  localparam logic [2:0] S_LOAD      = 3'd5;
  localparam logic [2:0] S_TRANSFORM = 3'd6;
  localparam logic [2:0] S_COPY      = 3'd7;

  localparam logic [1:0] K_FIRST      = 2'd0;  // snapshot, with the code on lane 1
  localparam logic [1:0] K_HYPOTHESIS = 2'd1;
  localparam logic [1:0] K_CODE       = 2'd2;  // single lane only
  localparam logic [1:0] K_ROTATE     = 2'd3;  // single lane only

  localparam logic [1:0] PRN_START_KIND = (LANES == 1) ? K_CODE : K_FIRST;
  localparam logic [63:0] ERROR_WORD = {1'b1, 1'b1, 62'd0};

  function automatic logic [1:0] queue_step(input logic [1:0] index, input logic [1:0] amount);
    logic [2:0] sum;
    sum = {1'b0, index} + {1'b0, amount};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  logic [2:0]             state_q;
  logic                   phase_first_q;   // first cycle of a lane phase, before busy rises

  // REQUEST PORT
  // The ready register and the request fields see the port inputs through one
  // gate, because the channel manager leaves only 3.05 ns of the cycle.
  logic                   request_pending_q;
  logic [5:0]             request_first_q;
  logic [5:0]             request_count_q;
  logic [2:0]             request_width_q;
  logic                   last_offered;
  logic                   init_done;
  logic                   decode;

  assign last_offered = !cm_req_ready && cm_res_valid && cm_res_data[63];
  assign init_done    = (state_q == S_INIT) && config_ready;
  assign decode       = (state_q == S_IDLE) && request_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_req_ready      <= 1'b0;
      request_pending_q <= 1'b0;
    end else begin
      cm_req_ready      <= (cm_req_ready && !cm_req_valid) || (!cm_req_ready && init_done) || (cm_res_ready && last_offered);
      request_pending_q <= (cm_req_valid && cm_req_ready) || (request_pending_q && !decode);
    end
  end

  always_ff @(posedge clk) begin
    if (cm_req_ready) begin
      request_first_q <= cm_req_data[5:0];
      request_count_q <= cm_req_data[13:8];
      request_width_q <= cm_req_data[18:16];
    end
  end

  // REQUEST DECODE
  logic [6:0]             request_end;
  logic                   request_good;
  logic                   start_search;
  logic                   reject;

  assign request_end  = {1'b0, request_first_q} + {1'b0, request_count_q};
  assign request_good = (request_first_q != 6'd0) && (request_first_q <= 6'd32) &&
                        (request_count_q != 6'd0) && (request_count_q <= 6'd32) &&
                        (request_end <= 7'd33) && (request_width_q <= 3'd6);
  assign start_search = decode && request_good;
  assign reject       = decode && !request_good;

  // SEARCH PARAMETERS
  logic                   half_q;
  logic [4:0]             first_shift_q;   // c - W
  logic [4:0]             final_prn_q;     // PRN - 1 of the last PRN
  logic [3:0]             first_count;     // integer hypotheses, 2W + 1
  logic [3:0]             second_count;    // half-kHz hypotheses, 2W

  assign first_count  = {request_width_q, 1'b1};
  assign second_count = {request_width_q, 1'b0};

  // SLOT CURSOR
  logic [1:0]             cursor_kind_q;
  logic                   cursor_pass_q;
  logic [4:0]             cursor_shift_q;
  logic [3:0]             cursor_left_q;   // hypotheses left in the pass
  logic [4:0]             cursor_prn_q;

  // SLOT PLAN
  logic [LANES-1:0]       plan_active;
  logic [LANES-1:0]       plan_hypothesis;
  logic [LANES-1:0]       plan_code;
  logic [LANES-1:0]       plan_pass;
  logic [LANES-1:0][4:0]  plan_shift;
  logic [LANES-1:0]       plan_last;
  logic [LANES-1:0][1:0]  plan_position;
  logic [1:0]             plan_results;
  logic [1:0]             next_kind;
  logic                   next_pass;
  logic [4:0]             next_shift;
  logic [3:0]             next_left;
  logic                   prn_end;
  logic                   search_end;

  logic [1:0]             tail_q;

  if (LANES == 2) begin : plan_two_lanes
    always_comb begin
      plan_active     = 2'b11;
      plan_hypothesis = 2'b00;
      plan_code       = 2'b10;
      plan_pass       = 2'b00;
      plan_shift[0]   = cursor_shift_q;
      plan_shift[1]   = cursor_shift_q + 5'd1;
      next_kind       = K_HYPOTHESIS;
      next_pass       = cursor_pass_q;
      next_shift      = cursor_shift_q + 5'd2;
      next_left       = cursor_left_q - 4'd2;
      prn_end         = 1'b0;
      if (cursor_kind_q == K_FIRST) begin
        next_pass  = 1'b0;
        next_shift = first_shift_q;
        next_left  = first_count;
      end else begin
        plan_code       = 2'b00;
        plan_hypothesis = 2'b11;
        plan_pass       = {2{cursor_pass_q}};
        prn_end         = (cursor_left_q == 4'd2);

        // Lane 0 takes the last integer hypothesis alone. With the half bins on,
        // lane 1 loads the rotated snapshot meanwhile and copies it afterwards.
        if (cursor_left_q == 4'd1) begin
          plan_hypothesis[1] = 1'b0;
          if (!cursor_pass_q && half_q) begin
            plan_pass[1] = 1'b1;
            next_pass    = 1'b1;
            next_shift   = first_shift_q;
            next_left    = second_count;
          end else begin
            plan_active[1] = 1'b0;
            prn_end        = 1'b1;
          end
        end
      end
    end
  end else begin : plan_one_lane
    always_comb begin
      plan_active      = 1'b1;
      plan_hypothesis  = 1'b0;
      plan_code        = 1'b0;
      plan_pass        = 1'b0;
      plan_shift[0]    = cursor_shift_q;
      next_kind        = K_HYPOTHESIS;
      next_pass        = cursor_pass_q;
      next_shift       = cursor_shift_q + 5'd1;
      next_left        = cursor_left_q - 4'd1;
      prn_end          = 1'b0;
      case (cursor_kind_q)
        K_CODE: begin
          plan_code = 1'b1;
          next_kind = K_FIRST;
        end
        K_FIRST: begin
          next_pass  = 1'b0;
          next_shift = first_shift_q;
          next_left  = first_count;
        end
        K_ROTATE: begin
          plan_pass  = 1'b1;
          next_pass  = 1'b1;
          next_shift = first_shift_q;
          next_left  = second_count;
        end
        default: begin
          plan_hypothesis = 1'b1;
          plan_pass       = cursor_pass_q;
          if (cursor_left_q == 4'd1) begin
            if (!cursor_pass_q && half_q) begin
              next_kind = K_ROTATE;
            end else begin
              prn_end = 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign search_end = prn_end && (cursor_prn_q == final_prn_q);

  // Results take queue entries in lane order, and the highest lane with a
  // hypothesis gives the last result of a search.
  always_comb begin
    plan_results = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      plan_position[lane] = queue_step(tail_q, plan_results);
      plan_results        = plan_results + {1'b0, plan_hypothesis[lane]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      plan_last[lane] = search_end && plan_hypothesis[lane] && ((plan_hypothesis >> (lane + 1)) == '0);
    end
  end

  // SLOT JOBS
  logic [LANES-1:0]       job_active_q;
  logic [LANES-1:0]       job_hypothesis_q;
  logic [LANES-1:0]       job_code_q;
  logic [LANES-1:0]       job_pass_q;
  logic [LANES-1:0][4:0]  job_shift_q;
  logic [LANES-1:0]       job_last_q;
  logic [LANES-1:0][1:0]  job_position_q;
  logic [LANES-1:0]       received_q;
  logic                   search_end_q;
  logic [4:0]             slot_prn_q;

  // PHASE EVENTS
  logic [2:0]             occupancy;
  logic                   room;
  logic                   all_received;
  logic                   capture_finished;
  logic                   slot_issue;
  logic                   load_finished;
  logic                   transform_finished;
  logic                   copy_needed;
  logic                   copy_finished;
  logic                   slot_finished;
  logic [1:0]             queue_count_q;

  assign occupancy          = {2'b00, cm_res_valid} + {1'b0, queue_count_q};
  assign room               = ((occupancy + {1'b0, plan_results}) <= 3'd4) &&
                              (({1'b0, queue_count_q} + {1'b0, plan_results}) <= 3'd3);
  assign all_received       = &(received_q | ~job_hypothesis_q);
  assign copy_needed        = |(job_active_q & ~job_hypothesis_q);
  assign capture_finished   = (state_q == S_CAPTURE) && capture_done && config_ready;
  assign slot_issue         = (state_q == S_SLOT) && room;
  assign load_finished      = (state_q == S_LOAD) && !phase_first_q && !(|lane_busy) &&
                              !capture_read_busy && !codegen_busy;
  assign transform_finished = (state_q == S_TRANSFORM) && !phase_first_q && !(|lane_busy) && all_received;
  assign copy_finished      = (state_q == S_COPY) && !phase_first_q && !(|lane_busy);
  assign slot_finished      = (transform_finished && !copy_needed) || copy_finished;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= S_INIT;
      phase_first_q <= 1'b0;
    end else begin
      phase_first_q <= slot_issue || load_finished || (transform_finished && copy_needed);
      case (state_q)
        S_INIT: begin
          if (config_ready) begin
            state_q <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (start_search) begin
            state_q <= S_START;
          end
        end
        S_START: begin
          state_q <= S_CAPTURE;
        end
        S_CAPTURE: begin
          if (capture_finished) begin
            state_q <= S_SLOT;
          end
        end
        S_SLOT: begin
          if (slot_issue) begin
            state_q <= S_LOAD;
          end
        end
        S_LOAD: begin
          if (load_finished) begin
            state_q <= S_TRANSFORM;
          end
        end
        S_TRANSFORM: begin
          if (transform_finished && copy_needed) begin
            state_q <= S_COPY;
          end else if (transform_finished) begin
            state_q <= search_end_q ? S_IDLE : S_SLOT;
          end
        end
        default: begin
          if (copy_finished) begin
            state_q <= search_end_q ? S_IDLE : S_SLOT;
          end
        end
      endcase
    end
  end

  // CURSOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q         <= 1'b0;
      first_shift_q  <= 5'd0;
      final_prn_q    <= 5'd0;
      cursor_kind_q  <= K_FIRST;
      cursor_pass_q  <= 1'b0;
      cursor_shift_q <= 5'd0;
      cursor_left_q  <= 4'd0;
      cursor_prn_q   <= 5'd0;
    end else if (capture_finished) begin
      half_q         <= config_half_bin_enable && (request_width_q != 3'd0);
      first_shift_q  <= {config_doppler_centre[3], config_doppler_centre} - {2'b00, request_width_q};
      final_prn_q    <= request_first_q[4:0] + request_count_q[4:0] - 5'd2;
      cursor_kind_q  <= PRN_START_KIND;
      cursor_prn_q   <= request_first_q[4:0] - 5'd1;
    end else if (slot_issue) begin
      if (prn_end) begin
        cursor_kind_q <= PRN_START_KIND;
        cursor_prn_q  <= cursor_prn_q + 5'd1;
      end else begin
        cursor_kind_q  <= next_kind;
        cursor_pass_q  <= next_pass;
        cursor_shift_q <= next_shift;
        cursor_left_q  <= next_left;
      end
    end
  end

  // JOBS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active_q     <= '0;
      job_hypothesis_q <= '0;
      job_code_q       <= '0;
      job_pass_q       <= '0;
      job_shift_q      <= '0;
      job_last_q       <= '0;
      job_position_q   <= '0;
      received_q       <= '0;
      search_end_q     <= 1'b0;
      slot_prn_q       <= 5'd0;
    end else begin
      if (slot_issue) begin
        job_active_q     <= plan_active;
        job_hypothesis_q <= plan_hypothesis;
        job_code_q       <= plan_code;
        job_pass_q       <= plan_pass;
        job_shift_q      <= plan_shift;
        job_last_q       <= plan_last;
        job_position_q   <= plan_position;
        received_q       <= '0;
        search_end_q     <= search_end;
        slot_prn_q       <= cursor_prn_q;
      end else begin
        received_q <= received_q | lane_result_valid;
        if (slot_finished) begin
          job_active_q <= '0;
        end
      end
    end
  end

  // LANE COMMANDS
  logic [LANES-1:0]       pair_swap;
  logic [LANES-1:0]       capture_job;
  logic [LANES-1:0]       code_job;

  assign capture_job = plan_active & ~plan_hypothesis & ~plan_code;
  assign code_job    = plan_active & ~plan_hypothesis & plan_code;

  // Lane 1 takes each pair as 2i + 1, 2i when both shifts have one parity, so
  // that the two lanes never read the same spectrum bank in one cycle.
  logic [LANES-1:0]       plan_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : shift_parity
    assign plan_parity[lane] = plan_shift[lane][0];
  end

  always_comb begin
    pair_swap = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      pair_swap[lane] = plan_hypothesis[0] && plan_hypothesis[lane] && (plan_parity[0] == plan_parity[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_load            <= '0;
      cmd_multiply        <= '0;
      cmd_pair_swap       <= '0;
      cmd_transform       <= '0;
      cmd_inverse         <= '0;
      cmd_copy_spectrum   <= '0;
      cmd_copy_code       <= '0;
      capture_read_start  <= 1'b0;
      capture_read_rotate <= 1'b0;
      codegen_start       <= 1'b0;
      load_from_capture   <= '0;
      load_from_code      <= '0;
    end else begin
      cmd_load           <= slot_issue ? (plan_active & ~plan_hypothesis) : '0;
      cmd_multiply       <= slot_issue ? plan_hypothesis : '0;
      cmd_transform      <= load_finished ? job_active_q : '0;
      cmd_inverse        <= load_finished ? job_hypothesis_q : '0;
      cmd_copy_spectrum  <= transform_finished ? (job_active_q & ~job_hypothesis_q & ~job_code_q) : '0;
      cmd_copy_code      <= transform_finished ? (job_active_q & ~job_hypothesis_q & job_code_q) : '0;
      capture_read_start <= slot_issue && (|capture_job);
      codegen_start      <= slot_issue && (|code_job);
      if (slot_issue) begin
        cmd_pair_swap       <= pair_swap;
        capture_read_rotate <= |(capture_job & plan_pass);
        load_from_capture   <= capture_job;
        load_from_code      <= code_job;
      end else if (load_finished) begin
        load_from_capture <= '0;
        load_from_code    <= '0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : shift_extend
    assign cmd_shift[lane] = {{6{job_shift_q[lane][4]}}, job_shift_q[lane]};
  end

  assign codegen_prn_index = slot_prn_q;

  // CAPTURE START AND CONFIGURATION FETCH
  logic search_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start_q <= 1'b0;
    end else begin
      search_start_q <= start_search;
    end
  end

  assign capture_start = search_start_q;
  assign config_fetch  = search_start_q;

  // CLOCK GATE ENABLES
  // A lane keeps its clock from the command that opens a slot until the slot
  // ends, so that its pulse outputs have fallen before the gate closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable    <= '0;
      capture_clock_enable <= 1'b0;
      codegen_clock_enable <= 1'b0;
    end else begin
      if (slot_issue) begin
        lane_clock_enable <= plan_active;
      end else if (slot_finished) begin
        lane_clock_enable <= '0;
      end

      if (start_search || (slot_issue && (|capture_job))) begin
        capture_clock_enable <= 1'b1;
      end else if (capture_finished || load_finished) begin
        capture_clock_enable <= 1'b0;
      end

      if (slot_issue && (|code_job)) begin
        codegen_clock_enable <= 1'b1;
      end else if (load_finished) begin
        codegen_clock_enable <= 1'b0;
      end
    end
  end

  // EXPONENTS
  // The spectrum exponent is kept per pass, because lane 0's last integer
  // result arrives while lane 1 replaces the spectrum with the rotated one.
  logic [1:0][3:0]        spectrum_exponent_q;
  logic [3:0]             code_exponent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_exponent_q <= '0;
      code_exponent_q     <= 4'd0;
    end else if (transform_finished) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (job_active_q[lane] && !job_hypothesis_q[lane]) begin
          if (job_code_q[lane]) begin
            code_exponent_q <= lane_exponent[lane];
          end else begin
            spectrum_exponent_q[job_pass_q[lane]] <= lane_exponent[lane];
          end
        end
      end
    end
  end

  // RESULT WORDS
  logic [LANES-1:0][5:0]  exponent_sum;
  logic [LANES-1:0][63:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      exponent_sum[lane] = {2'b00, spectrum_exponent_q[job_pass_q[lane]]} + {2'b00, code_exponent_q} +
                           {2'b00, lane_exponent[lane]};
      lane_word[lane]    = {job_last_q[lane], 1'b0, 2'b00, job_shift_q[lane], job_pass_q[lane], slot_prn_q,
                            exponent_sum[lane], lane_result_phase[lane], lane_result_second[lane],
                            lane_result_best[lane]};
    end
  end

  // RESULT QUEUE
  // Three entries behind the port register give the four words of the queue.
  // A slot reserves one entry per result when it starts, so results are
  // written in lane order whatever cycle each lane finishes in.
  logic [2:0][63:0]       entry_q;
  logic [2:0]             filled_q;
  logic [1:0]             head_q;
  logic [1:0]             reserve;
  logic [2:0]             written;
  logic                   head_filled;
  logic [63:0]            head_word;

  assign reserve     = slot_issue ? plan_results : {1'b0, reject};
  assign head_filled = filled_q[head_q];
  assign head_word   = entry_q[head_q];

  always_comb begin
    written = '0;
    for (int entry = 0; entry < 3; entry++) begin
      written[entry] = reject && (tail_q == entry[1:0]);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_result_valid[lane] && (job_position_q[lane] == entry[1:0])) begin
          written[entry] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (reject && (tail_q == entry[1:0])) begin
        entry_q[entry] <= ERROR_WORD;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_result_valid[lane] && (job_position_q[lane] == entry[1:0])) begin
          entry_q[entry] <= lane_word[lane];
        end
      end
    end
  end

  // POP CANDIDATES
  // Each register that cm_res_ready reaches selects between its values for
  // ready high and ready low, both computed from registers, so the port input
  // passes one multiplexer.
  logic                   pop_when_ready;
  logic                   pop_when_held;
  logic [2:0]             head_mask;
  logic [1:0]             head_when_ready;
  logic [1:0]             head_when_held;
  logic [1:0]             count_when_ready;
  logic [1:0]             count_when_held;
  logic [2:0]             filled_when_ready;
  logic [2:0]             filled_when_held;
  logic [63:0]            data_when_ready;
  logic [63:0]            data_when_held;

  assign pop_when_ready    = head_filled;
  assign pop_when_held     = head_filled && !cm_res_valid;
  assign head_mask         = 3'b001 << head_q;
  assign head_when_ready   = queue_step(head_q, {1'b0, pop_when_ready});
  assign head_when_held    = queue_step(head_q, {1'b0, pop_when_held});
  assign count_when_ready  = queue_count_q + reserve - {1'b0, pop_when_ready};
  assign count_when_held   = queue_count_q + reserve - {1'b0, pop_when_held};
  assign filled_when_ready = (filled_q | written) & ~(pop_when_ready ? head_mask : 3'b000);
  assign filled_when_held  = (filled_q | written) & ~(pop_when_held ? head_mask : 3'b000);
  assign data_when_ready   = pop_when_ready ? head_word : cm_res_data;
  assign data_when_held    = pop_when_held ? head_word : cm_res_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q        <= 2'd0;
      tail_q        <= 2'd0;
      queue_count_q <= 2'd0;
      filled_q      <= 3'b000;
      cm_res_valid  <= 1'b0;
      cm_res_data   <= 64'd0;
    end else begin
      tail_q        <= queue_step(tail_q, reserve);
      head_q        <= cm_res_ready ? head_when_ready : head_when_held;
      queue_count_q <= cm_res_ready ? count_when_ready : count_when_held;
      filled_q      <= cm_res_ready ? filled_when_ready : filled_when_held;
      cm_res_valid  <= cm_res_ready ? head_filled : (cm_res_valid || head_filled);
      cm_res_data   <= cm_res_ready ? data_when_ready : data_when_held;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_engine_ready <= 1'b0;
      status_busy         <= 1'b0;
    end else begin
      if (init_done) begin
        status_engine_ready <= 1'b1;
      end
      status_busy <= request_pending_q || (state_q != S_INIT && state_q != S_IDLE) || cm_res_valid ||
                     (queue_count_q != 2'd0);
    end
  end

  // SPECTRUM COPY TRACKING
  // Only the assertions below read these registers. The copy writes address i
  // of both banks in ascending order, so one pointer tells which addresses of
  // the pass being copied are already in the array.
  logic                   spectrum_full_q;
  logic                   spectrum_pass_q;
  logic                   copy_active_q;
  logic                   copy_pass_q;
  logic [10:0]            copy_count_q;
  logic                   copy_issue;

  assign copy_issue = transform_finished && (|(job_active_q & ~job_hypothesis_q & ~job_code_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_full_q <= 1'b0;
      spectrum_pass_q <= 1'b0;
      copy_active_q   <= 1'b0;
      copy_pass_q     <= 1'b0;
      copy_count_q    <= 11'd0;
    end else if (copy_issue) begin
      spectrum_full_q <= 1'b0;
      copy_active_q   <= 1'b1;
      copy_pass_q     <= |(job_active_q & ~job_hypothesis_q & ~job_code_q & job_pass_q);
      copy_count_q    <= 11'd0;
    end else if (spectrum_write) begin
      copy_count_q <= copy_count_q + 11'd1;
      if (copy_count_q == 11'd1023) begin
        spectrum_full_q <= 1'b1;
        spectrum_pass_q <= copy_pass_q;
        copy_active_q   <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    logic [10:0] read_element;
    if (rst_n) begin
      if (spectrum_write) begin
        assert (copy_active_q && (spectrum_address == copy_count_q[9:0]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        read_element = lane_spectrum_element[lane];
        if (lane_spectrum_read[lane]) begin
          assert ((spectrum_full_q && (spectrum_pass_q == job_pass_q[lane])) ||
                  (copy_active_q && (copy_pass_q == job_pass_q[lane]) &&
                   ((read_element >> 1) < copy_count_q)));
        end
        if (lane_result_valid[lane]) begin
          assert ((state_q == S_TRANSFORM) && job_hypothesis_q[lane] && !received_q[lane] &&
                  !filled_q[job_position_q[lane]]);
        end
      end
      if (reject) begin
        assert (!cm_res_valid && (queue_count_q == 2'd0));
      end
    end
  end

endmodule
