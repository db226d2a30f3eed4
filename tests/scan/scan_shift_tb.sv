module scan_shift_tb;

  localparam realtime HALF_PERIOD = 20ns;
  localparam realtime HCLK_PHASE  = 10ns;

  // CLOCKS AND RESETS
  logic clk_acq   = 1'b0;
  logic hclk      = 1'b0;
  logic rst_acq_n = 1'b0;
  logic hresetn   = 1'b0;

  always #(HALF_PERIOD) clk_acq = ~clk_acq;

  initial begin
    #(HCLK_PHASE);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  // DESIGN IN MODE SHIFT
  logic [7:0] acq_scan_in  = '0;
  logic [7:0] hclk_scan_in = '0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  acq dut (
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .smp_valid    (1'b0),
    .smp_data     (4'd0),
    .cm_req_valid (1'b0),
    .cm_req_ready (),
    .cm_req_data  (32'd0),
    .cm_res_valid (),
    .cm_res_ready (1'b0),
    .cm_res_data  (),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (),
    .hrdata       (),
    .hresp        (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "scan_chains.svh"

  for (genvar chain = 0; chain < CHAINS; chain++) begin : scan_in_select
    assign scan_in[chain] = ON_HCLK[chain] ? hclk_scan_in[chain] : acq_scan_in[chain];
  end

  // PATTERNS
  // Each chain gets its own PRBS15 sequence, so a chain that is a few flops
  // longer or shorter than traced, or swapped with another, reads back wrong.
  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    logic [14:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 15'h1 + 15'(chain * 4661);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
  end

  // SHIFT
  task automatic shift(input bit on_hclk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (on_hclk) @(negedge hclk);
      else @(negedge clk_acq);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_HCLK[chain] != on_hclk) continue;
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
        if (on_hclk) hclk_scan_in[chain] = pattern[chain][cycle];
        else acq_scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // SYNCHRONIZER FLOPS
  bit shifting = 1'b0;
  bit [PROBES-1:0] seen_zero = '0;
  bit [PROBES-1:0] seen_one  = '0;

  always @(negedge clk_acq or negedge hclk) begin
    if (shifting) begin
      seen_zero <= seen_zero | ~probe;
      seen_one  <= seen_one | probe;
    end
  end

  // SEQUENCE
  initial begin
    bit ok = 1'b1;
    repeat (3) @(negedge clk_acq);
    rst_acq_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge clk_acq);
    shifting = 1'b1;
    fork
      shift(1'b0);
      shift(1'b1);
    join
    shifting = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d %0d flops: %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain],
               wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < LENGTH[chain]) ok = 1'b0;
    end
    for (int index = 0; index < PROBES; index++) begin
      $display("PROBE %s zero %0d one %0d", PROBE_NAME[index], seen_zero[index], seen_one[index]);
      if (!seen_zero[index] || !seen_one[index]) ok = 1'b0;
    end
    if (ok) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #(HALF_PERIOD * 2 * (CYCLES + 100));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
