--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -30,7 +30,7 @@
   // cm_req_ready that rises sooner after rst_acq_n cannot have waited for it.
   localparam int COPY_MIN_CYCLES = 4;
 
-  typedef enum {SAMPLES_EVERY, SAMPLES_RATE, SAMPLES_RANDOM} sample_mode_t;
+  typedef enum {SAMPLES_EVERY, SAMPLES_RATE, SAMPLES_RANDOM, SAMPLES_NONE} sample_mode_t;
   typedef enum {READY_HIGH, READY_LOW, READY_LIMIT, READY_TOGGLE, READY_RANDOM, READY_PULSE} ready_mode_t;
   typedef enum {CHANGE_READY_RISE, CHANGE_BUSY_RISE, CHANGE_BUSY_FALL} status_change_t;
 
@@ -910,6 +910,30 @@
       $display("STATUS lag, %s %.2f ns before hclk: %0d hclk cycles, bound %0d", name, lead_ns, first_new, bound);
   endtask
 
+  // Holds hresetn alone low over hold rising hclk edges and releases it with
+  // a read of STATUS on the bus, then reads STATUS three more times back to
+  // back. The engine is ready and busy throughout, so every read must return
+  // both bits.
+  task automatic status_reads_after_bus_reset(int hold);
+    logic [31:0] want = ENGINE_READY | STATUS_BUSY;
+    logic [31:0] data;
+
+    assert_bus_reset();
+    repeat (hold) @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_address(1'b1, TRANS_NONSEQ, 1'b0, ADDR_STATUS, SIZE_WORD);
+    for (int read = 1; read <= 4; read++) begin
+      @(negedge hclk);
+      if (read == 4)
+        ahb_idle();
+      hwdata = random_word();
+      ahb_sample(data);
+      if (data !== want)
+        fail($sformatf("STATUS read %0d after hresetn held %0d hclk cycles: expected %h, got %h",
+                       read, hold, want, data));
+    end
+  endtask
+
   // TESTS
   task automatic test_workload();
     search_case workload_case = load_case("workload");
@@ -995,6 +1019,7 @@
   task automatic test_bus_reset();
     search_case centre_case = load_case("centre");
     search_case tiny_case = load_case("tiny");
+    search_case small_case = load_case("small");
     int first;
     int done;
 
@@ -1057,6 +1082,20 @@
     repeat (2) @(negedge hclk);
     release_bus_reset(1'b0, CONFIG_DEFAULT);
     wait_searches(done + 2);
+
+    // STATUS right after hresetn, with a search held in its capture
+    write_config(small_case.config_value);
+    sample_mode = SAMPLES_NONE;
+    done = searches_done;
+    offer_case(small_case);
+    send_request();
+    wait_status(ENGINE_READY | STATUS_BUSY, ENGINE_READY | STATUS_BUSY, 8);
+    for (int hold = 1; hold <= 4; hold++) begin
+      repeat (20) @(negedge hclk);
+      status_reads_after_bus_reset(hold);
+    end
+    sample_mode = SAMPLES_EVERY;
+    wait_searches(done + 1);
   endtask
 
   task automatic test_handshake();
