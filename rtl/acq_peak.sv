// Best and second correlation magnitude of one hypothesis, with the code phase of the best.
module acq_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               entry_valid,
  input  logic signed [15:0] entry_a_i,     // code phase entry_phase
  input  logic signed [15:0] entry_a_q,
  input  logic signed [15:0] entry_b_i,     // code phase entry_phase + 1024
  input  logic signed [15:0] entry_b_q,
  input  logic [9:0]         entry_phase,
  input  logic               finish,
  output logic               done,
  output logic [15:0]        best,
  output logic [10:0]        best_phase,
  output logic [15:0]        second
);

  // A key is {magnitude, inverted phase}, so that a larger key is the larger
  // magnitude and, between equal magnitudes, the lower phase. Keys and lists
  // hold phase bits 9 to 0 only, and widen() adds bit 10 of the stream where
  // the two lists meet. Stored, that bit was a constant register which
  // synthesis removed, and the RTL comparison of signoff-2 failed on it.
  localparam int DEPTH = 6;

  function automatic logic [26:0] widen(input logic [25:0] key, input logic stream_a);
    widen = {key[25:10], stream_a, key[9:0]};
  endfunction

  // MAGNITUDE
  // Components lie within +-32767, so |I| + |Q| fits 16 bits.
  logic [15:0] magnitude_a;
  logic [15:0] magnitude_b;
  logic        entry_valid_q;
  logic [25:0] key_a_q;
  logic [25:0] key_b_q;

  assign magnitude_a = 16'(entry_a_i[15] ? -entry_a_i : entry_a_i) + 16'(entry_a_q[15] ? -entry_a_q : entry_a_q);
  assign magnitude_b = 16'(entry_b_i[15] ? -entry_b_i : entry_b_i) + 16'(entry_b_q[15] ? -entry_b_q : entry_b_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    key_a_q <= {magnitude_a, ~entry_phase};
    key_b_q <= {magnitude_b, ~entry_phase};
  end

  // SORTED LISTS
  // Each stream keeps its six largest keys in descending order, filled entries
  // first. The new key is compared with all six in parallel and the compares
  // form a thermometer code. Only the fill bits are reset, because an empty
  // entry never takes part in a compare. The lists are packed so that every
  // flop keeps its RTL bit name through flat synthesis.
  logic [DEPTH-1:0][25:0] list_a_q;
  logic [DEPTH-1:0][25:0] list_b_q;
  logic [DEPTH-1:0]       filled_a_q;
  logic [DEPTH-1:0]       filled_b_q;
  logic [DEPTH-1:0][25:0] insert_a;
  logic [DEPTH-1:0][25:0] insert_b;
  logic [DEPTH-1:0]       insert_filled_a;
  logic [DEPTH-1:0]       insert_filled_b;
  logic [DEPTH-1:0]       above_a;
  logic [DEPTH-1:0]       above_b;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      above_a[i] = !filled_a_q[i] || (key_a_q > list_a_q[i]);
      above_b[i] = !filled_b_q[i] || (key_b_q > list_b_q[i]);
    end

    insert_a[0] = above_a[0] ? key_a_q : list_a_q[0];
    insert_b[0] = above_b[0] ? key_b_q : list_b_q[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (above_a[i-1]) begin
        insert_a[i] = list_a_q[i-1];
      end else if (above_a[i]) begin
        insert_a[i] = key_a_q;
      end else begin
        insert_a[i] = list_a_q[i];
      end

      if (above_b[i-1]) begin
        insert_b[i] = list_b_q[i-1];
      end else if (above_b[i]) begin
        insert_b[i] = key_b_q;
      end else begin
        insert_b[i] = list_b_q[i];
      end
    end

    insert_filled_a = {filled_a_q[DEPTH-2:0], 1'b1};
    insert_filled_b = {filled_b_q[DEPTH-2:0], 1'b1};
  end

  // MERGE CONTROL
  // The merge starts two cycles after finish, when the last entries are in the
  // lists. Step 0 pops the best, steps 1 to 5 pop the candidates for the
  // second in descending order, and each candidate is checked against the
  // window a cycle later. Only four other phases fit in the window, so one of
  // the five candidates always lies outside it.
  logic        settle_q;
  logic        merging_q;
  logic [2:0]  step_q;
  logic        take_a_q;
  logic        a_leads;
  logic        a_leads_after_pop_a;
  logic        a_leads_after_pop_b;
  logic [26:0] winner;
  logic        winner_filled;
  logic [26:0] best_key_q;
  logic [26:0] candidate_q;
  logic        candidate_filled_q;
  logic        candidate_valid_q;
  logic        last_candidate_q;
  logic [10:0] distance;
  logic        candidate_outside;
  logic        found;
  logic        done_q;
  logic [15:0] best_q;
  logic [10:0] best_phase_q;
  logic [15:0] second_q;

  // The choice of list for the next pop is compared a cycle ahead for both
  // possible heads, so that the pop select comes straight from a register.
  assign a_leads             = filled_a_q[0] && (!filled_b_q[0] || (widen(list_a_q[0], 1'b1) > widen(list_b_q[0], 1'b0)));
  assign a_leads_after_pop_a = filled_a_q[1] && (!filled_b_q[0] || (widen(list_a_q[1], 1'b1) > widen(list_b_q[0], 1'b0)));
  assign a_leads_after_pop_b = filled_a_q[0] && (!filled_b_q[1] || (widen(list_a_q[0], 1'b1) > widen(list_b_q[1], 1'b0)));

  assign winner        = take_a_q ? widen(list_a_q[0], 1'b1) : widen(list_b_q[0], 1'b0);
  assign winner_filled = take_a_q ? filled_a_q[0] : filled_b_q[0];

  // Phases are stored inverted, so the difference is taken the other way round.
  assign distance          = best_key_q[10:0] - candidate_q[10:0];
  assign candidate_outside = (distance >= 11'd3) && (distance <= 11'd2045);
  assign found             = candidate_valid_q && (!candidate_filled_q || candidate_outside || last_candidate_q);

  always_ff @(posedge clk) begin
    if (entry_valid_q) begin
      for (int i = 0; i < DEPTH; i++) begin
        list_a_q[i] <= insert_a[i];
        list_b_q[i] <= insert_b[i];
      end
    end else if (merging_q && take_a_q) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        list_a_q[i] <= list_a_q[i+1];
      end
    end else if (merging_q) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        list_b_q[i] <= list_b_q[i+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_a_q <= '0;
      filled_b_q <= '0;
    end else if (clear) begin
      filled_a_q <= '0;
      filled_b_q <= '0;
    end else if (entry_valid_q) begin
      filled_a_q <= insert_filled_a;
      filled_b_q <= insert_filled_b;
    end else if (merging_q && take_a_q) begin
      filled_a_q <= filled_a_q >> 1;
    end else if (merging_q) begin
      filled_b_q <= filled_b_q >> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q          <= 1'b0;
      merging_q         <= 1'b0;
      step_q            <= '0;
      take_a_q          <= 1'b0;
      candidate_valid_q <= 1'b0;
      last_candidate_q  <= 1'b0;
      done_q            <= 1'b0;
    end else if (clear) begin
      settle_q          <= 1'b0;
      merging_q         <= 1'b0;
      step_q            <= '0;
      take_a_q          <= 1'b0;
      candidate_valid_q <= 1'b0;
      last_candidate_q  <= 1'b0;
      done_q            <= 1'b0;
    end else begin
      settle_q <= finish;

      if (settle_q) begin
        take_a_q <= a_leads;
      end else if (take_a_q) begin
        take_a_q <= a_leads_after_pop_a;
      end else begin
        take_a_q <= a_leads_after_pop_b;
      end

      if (settle_q) begin
        merging_q <= 1'b1;
      end else if (found || step_q == 3'd5) begin
        merging_q <= 1'b0;
      end

      if (merging_q) begin
        step_q <= step_q + 3'd1;
      end else begin
        step_q <= '0;
      end

      candidate_valid_q <= merging_q && (step_q != 3'd0) && !found;
      last_candidate_q  <= merging_q && (step_q == 3'd5);
      done_q            <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (merging_q && step_q == 3'd0) begin
      best_key_q <= winner;
    end
    candidate_q        <= winner;
    candidate_filled_q <= winner_filled;
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_q       <= '0;
      best_phase_q <= '0;
      second_q     <= '0;
    end else if (found) begin
      best_q       <= best_key_q[26:11];
      best_phase_q <= ~best_key_q[10:0];
      second_q     <= (candidate_filled_q && candidate_outside) ? candidate_q[26:11] : 16'd0;
    end
  end

  assign done       = done_q;
  assign best       = best_q;
  assign best_phase = best_phase_q;
  assign second     = second_q;

endmodule
