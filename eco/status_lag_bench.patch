--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -154,6 +154,7 @@
   longint      release_cycle;
   longint      first_ready_cycle;
   bit          ready_seen;
+  int          hclk_edges = 0;
 
   // REPORTING
   function automatic void fail(string text);
@@ -338,6 +339,9 @@
     end
   end
 
+  always @(posedge hclk)
+    hclk_edges++;
+
   // SAMPLE AND RESULT DRIVERS
   always begin
     @(negedge clk_acq);
@@ -626,6 +630,81 @@
     wait_status(ENGINE_READY, ENGINE_READY, 8);
   endtask
 
+  // Releases hresetn with a read of ID on the bus, so that the first edge after
+  // the release ends its address phase, and reads CONFIG and STATUS behind it.
+  // rst_acq_n is still low, so STATUS reads 0.
+  task automatic reads_after_bus_reset();
+    logic [11:0] addresses [3] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS};
+    logic [31:0] values [3] = '{ID_VALUE, CONFIG_DEFAULT, 32'd0};
+    logic [31:0] data;
+
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_address(1'b1, TRANS_NONSEQ, 1'b0, addresses[0], SIZE_WORD);
+    foreach (addresses[k]) begin
+      @(negedge hclk);
+      if (k + 1 < $size(addresses))
+        ahb_address(1'b1, TRANS_NONSEQ, 1'b0, addresses[k + 1], SIZE_WORD);
+      else
+        ahb_idle();
+      hwdata = random_word();
+      ahb_sample(data);
+      if (data !== values[k])
+        fail($sformatf("read of %03h in cycle %0d after hresetn: expected %h, got %h",
+                       addresses[k], k + 1, values[k], data));
+    end
+  endtask
+
+  // Reads STATUS back to back and asserts rst_acq_n in the third read's data
+  // phase, offset hclk periods after its falling edge (0.25 to 1). A later read
+  // is numbered by the rising hclk edge after the reset at which its data phase
+  // ends, and from edge bound on it must read 0 under mask.
+  task automatic status_lag_reads(string bits, logic [31:0] mask, logic [31:0] old_bits, real offset, int bound);
+    logic [31:0] data;
+    int reads = 0;
+    int change_edge = 0;
+    int number = 0;
+    int last = (bound > 4 ? bound : 4) + 3;
+    int first_new = 0;
+    bit changed = 1'b0;
+
+    @(negedge hclk);
+    ahb_address(1'b1, TRANS_NONSEQ, 1'b0, ADDR_STATUS, SIZE_WORD);
+    while (number < last) begin
+      @(negedge hclk);
+      if (changed)
+        number = hclk_edges + 1 - change_edge;
+      if (number == last)
+        ahb_idle();
+      hwdata = random_word();
+      ahb_sample(data);
+      reads++;
+
+      if (!changed) begin
+        if ((data & mask) !== old_bits)
+          fail($sformatf("STATUS before rst_acq_n: expected %h, got %h (mask %h)", old_bits, data, mask));
+        if (reads == 3) begin
+          #(hclk_period_ns * (offset - 0.25));
+          rst_acq_n = 1'b0;
+          change_edge = hclk_edges;
+          changed = 1'b1;
+        end
+      end else if ((data & mask) !== 32'd0) begin
+        first_new = 0;
+        if (number >= bound)
+          fail($sformatf("STATUS read ending at hclk edge %0d after rst_acq_n: expected 00000000, got %h (mask %h, bound %0d)",
+                         number, data, mask, bound));
+      end else if (first_new == 0) begin
+        first_new = number;
+      end
+    end
+
+    if (first_new == 0)
+      $display("STATUS lag, %s falling: no read by hclk edge %0d showed it, bound %0d", bits, last, bound);
+    else
+      $display("STATUS lag, %s falling: %0d hclk cycles, bound %0d", bits, first_new, bound);
+  endtask
+
   // TESTS
   task automatic test_workload();
     search_case workload_case = load_case("workload");
@@ -1026,6 +1105,42 @@
     run_search(load_case("small"));
   endtask
 
+  task automatic test_status_lag();
+    search_case tiny_case = load_case("tiny");
+    int bound = 4;
+
+    void'($value$plusargs("status_lag_cycles=%d", bound));
+    if (bound < 1)
+      fail($sformatf("status_lag_cycles is %0d, below 1", bound));
+    sample_mode = SAMPLES_EVERY;
+    ready_mode = READY_HIGH;
+
+    // reads in the first cycles after hresetn
+    repeat (4) @(negedge hclk);
+    reads_after_bus_reset();
+    release_engine_reset();
+    wait_request_ready();
+    wait_status(ENGINE_READY | STATUS_BUSY, ENGINE_READY, 8);
+    ahb_check(ADDR_CONFIG, CONFIG_DEFAULT);
+
+    // idle engine, reset late in the hclk low phase
+    status_lag_reads("ENGINE_READY", ENGINE_READY | STATUS_BUSY, ENGINE_READY, 0.35, bound);
+    wait_cycles(40);
+    release_engine_reset();
+    wait_request_ready();
+    wait_status(ENGINE_READY | STATUS_BUSY, ENGINE_READY, 8);
+
+    // search in its capture, reset in the hclk high phase
+    offer_case(tiny_case);
+    send_request();
+    wait_cycles(1000);
+    status_lag_reads("ENGINE_READY and BUSY", ENGINE_READY | STATUS_BUSY, ENGINE_READY | STATUS_BUSY, 0.75, bound);
+    wait_cycles(40);
+    release_engine_reset();
+    wait_request_ready();
+    wait_status(ENGINE_READY | STATUS_BUSY, ENGINE_READY, 8);
+  endtask
+
   // MAIN
   initial begin
     period_ns = 9.43;
@@ -1146,6 +1261,10 @@
         cycle_limit = 200000;
         test_small();
       end
+      "status_lag": begin
+        cycle_limit = 20000;
+        test_status_lag();
+      end
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=peak",
       "+test=small +seed=1",
       "+test=small +seed=2 +hclk_phase_ns=13.3",
-      "+test=engine_reset +hclk_phase_ns=14.2"
+      "+test=engine_reset +hclk_phase_ns=14.2",
+      "+test=status_lag"
     ]
   },
   "spec": "doc/interface.rst",
