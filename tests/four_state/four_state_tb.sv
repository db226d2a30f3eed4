`timescale 1ns/1ps

module four_state_tb;

  // The script gives both periods from the design file.
  localparam realtime ACQ_HALF  = `CLK_ACQ_PERIOD_NS * 0.5ns;
  localparam realtime HCLK_HALF = `HCLK_PERIOD_NS * 0.5ns;
  localparam int      READY_LIMIT = 400;     // clk_acq cycles from release to cm_req_ready
  localparam int      RESULT_LIMIT = 400;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // CLOCKS
  logic clk_acq = 1'b0;
  logic hclk    = 1'b0;

  always #(ACQ_HALF) clk_acq = ~clk_acq;
  always #(HCLK_HALF) hclk = ~hclk;

  // INPUTS AT IDLE
  logic        rst_acq_n    = 1'b0;
  logic        hresetn      = 1'b0;
  logic        smp_valid    = 1'b0;
  logic [3:0]  smp_data     = 4'd0;
  logic        cm_req_valid = 1'b0;
  logic [31:0] cm_req_data  = 32'd0;
  logic        cm_res_ready = 1'b0;
  logic        hsel         = 1'b0;
  logic [11:0] haddr        = 12'd0;
  logic [1:0]  htrans       = 2'd0;
  logic        hwrite       = 1'b0;
  logic [2:0]  hsize        = 3'd2;
  logic [31:0] hwdata       = 32'd0;
  logic        hready       = 1'b1;
  logic [7:0]  scan_in      = 8'd0;

  wire         cm_req_ready;
  wire         cm_res_valid;
  wire  [63:0] cm_res_data;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  acq dut (
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .cm_req_valid (cm_req_valid),
    .cm_req_ready (cm_req_ready),
    .cm_req_data  (cm_req_data),
    .cm_res_valid (cm_res_valid),
    .cm_res_ready (cm_res_ready),
    .cm_res_data  (cm_res_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // OUTPUT MONITOR
  // Every output is sampled at each falling edge of both clocks, from the
  // point where both resets have been low for two edges of their clocks.
  bit checking = 1'b0;
  int unknown [7];
  string names [7] = '{"cm_req_ready", "cm_res_valid", "cm_res_data", "hreadyout", "hrdata", "hresp", "scan_out"};

  task automatic sample(input int index, input bit known);
    if (!known) begin
      if (unknown[index] == 0) $display("X at %0t ns on %s", $realtime, names[index]);
      unknown[index]++;
    end
  endtask

  always @(negedge clk_acq or negedge hclk) begin
    if (checking) begin
      sample(0, !$isunknown(cm_req_ready));
      sample(1, !$isunknown(cm_res_valid));
      sample(2, !$isunknown(cm_res_data));
      sample(3, !$isunknown(hreadyout));
      sample(4, !$isunknown(hrdata));
      sample(5, !$isunknown(hresp));
      sample(6, !$isunknown(scan_out));
    end
  end

  // AHB TRANSFERS
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(negedge hclk);
  endtask

  // SEQUENCE
  int errors = 0;

  task automatic wait_ready(input string after);
    int cycles = 0;
    while (cm_req_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(negedge clk_acq);
      cycles++;
    end
    if (cm_req_ready !== 1'b1) begin
      $display("cm_req_ready did not rise within %0d cycles after %s", READY_LIMIT, after);
      errors++;
    end
  endtask

  task automatic malformed_request();
    int cycles = 0;
    @(negedge clk_acq);
    cm_req_valid = 1'b1;
    cm_req_data  = 32'd0;
    @(negedge clk_acq);
    cm_req_valid = 1'b0;
    cm_res_ready = 1'b1;
    while (cm_res_valid !== 1'b1 && cycles < RESULT_LIMIT) begin
      @(negedge clk_acq);
      cycles++;
    end
    if (cm_res_valid !== 1'b1) begin
      $display("no result within %0d cycles of a malformed request", RESULT_LIMIT);
      errors++;
    end
    @(negedge clk_acq);
    cm_res_ready = 1'b0;
  endtask

  initial begin
    repeat (2) @(negedge hclk);
    repeat (2) @(negedge clk_acq);
    checking = 1'b1;

    // both resets released, then traffic on both ports
    #3.1ns;
    rst_acq_n = 1'b1;
    @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    ahb(1'b0, ADDR_ID, 32'd0);
    ahb(1'b1, ADDR_CONFIG, 32'h0000_0301);
    ahb(1'b0, ADDR_CONFIG, 32'd0);
    wait_ready("both resets");
    ahb(1'b0, ADDR_STATUS, 32'd0);
    malformed_request();

    // each reset alone
    #2.3ns;
    rst_acq_n = 1'b0;
    repeat (3) @(negedge clk_acq);
    rst_acq_n = 1'b1;
    wait_ready("rst_acq_n alone");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    ahb(1'b0, ADDR_CONFIG, 32'd0);
    malformed_request();
    repeat (20) @(negedge clk_acq);

    checking = 1'b0;
    for (int index = 0; index < 7; index++) begin
      $display("OUTPUT %s %0d unknown samples", names[index], unknown[index]);
      if (unknown[index] != 0) errors++;
    end
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
