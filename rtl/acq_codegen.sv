// C/A code generator, one sample of the 2048-sample code period a cycle.
module acq_codegen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  prn_index,
  output logic        valid,
  output logic [10:0] index,
  output logic        chip,
  output logic        busy
);

  logic [10:1] g1_q;
  logic [10:1] g2_q;
  logic [10:1] tap_mask_q;         // the two G2 stages of the phase selector
  logic [10:0] phase_q;            // 1023 n mod 2048
  logic [10:0] count_q;
  logic        active_q;
  logic        valid_q;
  logic [10:0] index_q;
  logic        chip_q;
  logic        busy_q;

  logic [11:0] phase_sum;
  logic        chip_advance;
  logic        chip_now;
  logic        last_sample;

  // G2 PHASE SELECTOR
  // Stage pairs per PRN from IS-GPS-200, table 3-Ia.
  function automatic logic [10:1] selector_mask(input logic [4:0] prn);
    logic [10:1] mask;
    case (prn)
      5'd0:  mask = 10'b0000100010;  // PRN 1: 2, 6
      5'd1:  mask = 10'b0001000100;  // 3, 7
      5'd2:  mask = 10'b0010001000;  // 4, 8
      5'd3:  mask = 10'b0100010000;  // 5, 9
      5'd4:  mask = 10'b0100000001;  // 1, 9
      5'd5:  mask = 10'b1000000010;  // 2, 10
      5'd6:  mask = 10'b0010000001;  // 1, 8
      5'd7:  mask = 10'b0100000010;  // 2, 9
      5'd8:  mask = 10'b1000000100;  // 3, 10
      5'd9:  mask = 10'b0000000110;  // PRN 10: 2, 3
      5'd10: mask = 10'b0000001100;  // 3, 4
      5'd11: mask = 10'b0000110000;  // 5, 6
      5'd12: mask = 10'b0001100000;  // 6, 7
      5'd13: mask = 10'b0011000000;  // 7, 8
      5'd14: mask = 10'b0110000000;  // 8, 9
      5'd15: mask = 10'b1100000000;  // 9, 10
      5'd16: mask = 10'b0000001001;  // 1, 4
      5'd17: mask = 10'b0000010010;  // 2, 5
      5'd18: mask = 10'b0000100100;  // 3, 6
      5'd19: mask = 10'b0001001000;  // PRN 20: 4, 7
      5'd20: mask = 10'b0010010000;  // 5, 8
      5'd21: mask = 10'b0100100000;  // 6, 9
      5'd22: mask = 10'b0000000101;  // 1, 3
      5'd23: mask = 10'b0000101000;  // 4, 6
      5'd24: mask = 10'b0001010000;  // 5, 7
      5'd25: mask = 10'b0010100000;  // 6, 8
      5'd26: mask = 10'b0101000000;  // 7, 9
      5'd27: mask = 10'b1010000000;  // 8, 10
      5'd28: mask = 10'b0000100001;  // 1, 6
      5'd29: mask = 10'b0001000010;  // PRN 30: 2, 7
      5'd30: mask = 10'b0010000100;  // 3, 8
      default: mask = 10'b0100001000;  // PRN 32: 4, 9
    endcase
    return mask;
  endfunction

  // SAMPLE TO CHIP STEP
  // The chip advances after sample n when 1023 n mod 2048 wraps on the next step.
  assign phase_sum    = {1'b0, phase_q} + 12'd1023;
  assign chip_advance = phase_sum[11];
  assign chip_now     = g1_q[10] ^ (^(g2_q & tap_mask_q));
  assign last_sample  = (count_q == 11'd2047);

  // LFSRS AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_q       <= '1;
      g2_q       <= '1;
      tap_mask_q <= '0;
      phase_q    <= '0;
      count_q    <= '0;
      active_q   <= 1'b0;
    end else if (start) begin
      g1_q       <= '1;
      g2_q       <= '1;
      tap_mask_q <= selector_mask(prn_index);
      phase_q    <= '0;
      count_q    <= '0;
      active_q   <= 1'b1;
    end else if (active_q) begin
      if (chip_advance) begin
        g1_q <= {g1_q[9:1], g1_q[3] ^ g1_q[10]};
        g2_q <= {g2_q[9:1], g2_q[2] ^ g2_q[3] ^ g2_q[6] ^ g2_q[8] ^ g2_q[9] ^ g2_q[10]};
      end
      phase_q  <= phase_sum[10:0];
      count_q  <= count_q + 11'd1;
      active_q <= !last_sample;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      index_q <= '0;
      chip_q  <= 1'b0;
      busy_q  <= 1'b0;
    end else begin
      valid_q <= active_q && !start;
      index_q <= count_q;
      chip_q  <= chip_now;
      busy_q  <= start || active_q;
    end
  end

  assign valid = valid_q;
  assign index = index_q;
  assign chip  = chip_q;
  assign busy  = busy_q;

endmodule
