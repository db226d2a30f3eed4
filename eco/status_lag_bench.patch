--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -32,6 +32,7 @@
 
   typedef enum {SAMPLES_EVERY, SAMPLES_RATE, SAMPLES_RANDOM} sample_mode_t;
   typedef enum {READY_HIGH, READY_LOW, READY_LIMIT, READY_TOGGLE, READY_RANDOM, READY_PULSE} ready_mode_t;
+  typedef enum {CHANGE_READY_RISE, CHANGE_BUSY_RISE, CHANGE_BUSY_FALL} status_change_t;
 
   // CLOCKS, RESETS AND PORTS
   real period_ns;
@@ -154,6 +155,17 @@
   longint      release_cycle;
   longint      first_ready_cycle;
   bit          ready_seen;
+  int          hclk_edges = 0;
+  real         hclk_rise_ns;
+  bit          read_data_phase;
+  bit          request_taken;
+  bit          last_taken;
+  int          busy_rise_edge;
+  real         busy_rise_lead_ns;
+  int          busy_fall_edge;
+  real         busy_fall_lead_ns;
+  int          ready_edge;
+  real         ready_lead_ns;
 
   // REPORTING
   function automatic void fail(string text);
@@ -336,6 +348,42 @@
       if (hresp !== 1'b0)
         fail($sformatf("hresp is %b", hresp));
     end
+
+    // hrdata outside the data phase of a read
+    // The bus is seen here as the coming edge takes it, so read_data_phase
+    // set now holds for the cycle after that edge.
+    if (checking && (!read_data_phase || !hresetn) && hrdata !== 32'd0)
+      fail($sformatf("hrdata is %h outside the data phase of a read", hrdata));
+    if (!hresetn)
+      read_data_phase = 1'b0;
+    else if (hready)
+      read_data_phase = hsel && htrans[1] && !hwrite;
+  end
+
+  always @(posedge hclk) begin
+    hclk_edges++;
+    hclk_rise_ns = $realtime;
+  end
+
+  // status change edges
+  // BUSY changes on the clk_acq edge after the one that takes a request or
+  // the last result. The port values read here are those this edge takes.
+  always @(posedge clk_acq) begin
+    if (request_taken) begin
+      busy_rise_edge = hclk_edges;
+      busy_rise_lead_ns = hclk_rise_ns + hclk_period_ns - $realtime;
+    end
+    if (last_taken) begin
+      busy_fall_edge = hclk_edges;
+      busy_fall_lead_ns = hclk_rise_ns + hclk_period_ns - $realtime;
+    end
+    request_taken = cm_req_valid && cm_req_ready;
+    last_taken = cm_res_valid && cm_res_ready && cm_res_data[63];
+  end
+
+  always @(posedge cm_req_ready) begin
+    ready_edge = hclk_edges;
+    ready_lead_ns = hclk_rise_ns + hclk_period_ns - $realtime;
   end
 
   // SAMPLE AND RESULT DRIVERS
@@ -626,6 +674,242 @@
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
+  function automatic real hclk_gap_ns(real edge_ns);
+    return hclk_rise_ns + hclk_period_ns * $ceil((edge_ns - hclk_rise_ns) / hclk_period_ns) - edge_ns;
+  endfunction
+
+  // Offers the prepared request for one cycle, so that BUSY rises on a
+  // clk_acq edge that lies lead_ns to lead_ns + 2 before a rising hclk edge.
+  task automatic offer_before_hclk(real lead_ns);
+    real gap_ns = -1.0;
+
+    while (gap_ns < lead_ns || gap_ns >= lead_ns + 2.0) begin
+      @(negedge clk_acq);
+      gap_ns = hclk_gap_ns($realtime + period_ns * 1.5);
+    end
+    cm_req_valid = 1'b1;
+    cm_req_data = offer_request;
+    @(negedge clk_acq);
+    cm_req_valid = 1'b0;
+    cm_req_data = random_word();
+  endtask
+
+  // Raises cm_res_ready from the next falling edge on, so that the waiting
+  // last result is taken and BUSY falls on a clk_acq edge that lies lead_ns
+  // to lead_ns + 2 before a rising hclk edge.
+  task automatic take_last_before_hclk(real lead_ns);
+    real gap_ns = -1.0;
+
+    while (gap_ns < lead_ns || gap_ns >= lead_ns + 2.0) begin
+      @(negedge clk_acq);
+      gap_ns = hclk_gap_ns($realtime + period_ns * 2.5);
+    end
+    #(period_ns / 4.0);
+    ready_mode = READY_HIGH;
+  endtask
+
+  // Reads STATUS back to back and starts the change after the third read.
+  // ENGINE_READY rises after rst_acq_n is released, offset hclk periods after
+  // a falling edge, and is counted from the rise of cm_req_ready. BUSY rises
+  // on the prepared request and falls on the waiting last result, each
+  // counted from the clk_acq edge after the one that takes it, and that edge
+  // lies offset to offset + 2 ns before a rising hclk edge. Reads that end
+  // before the change must show the old bits, and from edge bound on the new
+  // ones.
+  task automatic status_change_reads(status_change_t change, real offset, int bound);
+    logic [31:0] mask = ENGINE_READY | STATUS_BUSY;
+    logic [31:0] old_bits;
+    logic [31:0] new_bits;
+    string name;
+    int last = (bound > 5 ? bound : 5) + 3;
+    logic [31:0] data;
+    logic [31:0] values [$];
+    int ends [$];
+    int start_edge = -1;
+    int change_edge = -1;
+    int old_edge;
+    int end_edge;
+    int number;
+    real lead_ns;
+    int first_new = 0;
+    bit settled = 1'b0;
+    bit done = 1'b0;
+
+    case (change)
+      CHANGE_BUSY_RISE: begin
+        old_bits = ENGINE_READY;
+        new_bits = ENGINE_READY | STATUS_BUSY;
+        name = "BUSY rise";
+      end
+      CHANGE_BUSY_FALL: begin
+        old_bits = ENGINE_READY | STATUS_BUSY;
+        new_bits = ENGINE_READY;
+        name = "BUSY fall";
+      end
+      default: begin
+        old_bits = 32'd0;
+        new_bits = ENGINE_READY;
+        name = "ENGINE_READY rise";
+      end
+    endcase
+
+    busy_rise_edge = -1;
+    busy_fall_edge = -1;
+    ready_edge = -1;
+    @(negedge hclk);
+    ahb_address(1'b1, TRANS_NONSEQ, 1'b0, ADDR_STATUS, SIZE_WORD);
+    while (!done) begin
+      @(negedge hclk);
+      end_edge = hclk_edges + 1;
+      if (start_edge >= 0) begin
+        case (change)
+          CHANGE_BUSY_RISE: change_edge = busy_rise_edge;
+          CHANGE_BUSY_FALL: change_edge = busy_fall_edge;
+          default: change_edge = ready_edge;
+        endcase
+      end
+      if (change_edge >= 0)
+        done = end_edge >= change_edge + last;
+      else
+        done = values.size() >= 60;
+      if (done)
+        ahb_idle();
+      hwdata = random_word();
+      ahb_sample(data);
+      values.push_back(data);
+      ends.push_back(end_edge);
+
+      if (values.size() == 3) begin
+        case (change)
+          CHANGE_BUSY_RISE: begin
+            fork
+              offer_before_hclk(offset);
+            join_none
+          end
+          CHANGE_BUSY_FALL: begin
+            fork
+              take_last_before_hclk(offset);
+            join_none
+          end
+          default: begin
+            #(hclk_period_ns * (offset - 0.25));
+            rst_acq_n = 1'b1;
+          end
+        endcase
+        start_edge = hclk_edges;
+      end
+    end
+
+    if (change_edge < 0) begin
+      fail($sformatf("STATUS %s: not started by hclk edge %0d", name, end_edge));
+      return;
+    end
+    case (change)
+      CHANGE_BUSY_RISE: lead_ns = busy_rise_lead_ns;
+      CHANGE_BUSY_FALL: lead_ns = busy_fall_lead_ns;
+      default: lead_ns = ready_lead_ns;
+    endcase
+    old_edge = (change == CHANGE_READY_RISE) ? start_edge : change_edge;
+
+    // judge each read by the edge that ended it
+    foreach (values[k]) begin
+      number = ends[k] - change_edge;
+      if (ends[k] <= old_edge) begin
+        if ((values[k] & mask) !== old_bits)
+          fail($sformatf("STATUS before the %s: expected %h, got %h (mask %h)", name, old_bits, values[k], mask));
+      end else if ((values[k] & mask) !== new_bits) begin
+        settled = 1'b0;
+        if (number >= bound)
+          fail($sformatf("STATUS read ending at hclk edge %0d after the %s: expected %h, got %h (mask %h, bound %0d)",
+                         number, name, new_bits, values[k], mask, bound));
+      end else if (!settled) begin
+        settled = 1'b1;
+        first_new = number;
+      end
+    end
+
+    if (!settled)
+      $display("STATUS lag, %s %.2f ns before hclk: no read by hclk edge %0d showed it, bound %0d",
+               name, lead_ns, last, bound);
+    else
+      $display("STATUS lag, %s %.2f ns before hclk: %0d hclk cycles, bound %0d", name, lead_ns, first_new, bound);
+  endtask
+
   // TESTS
   task automatic test_workload();
     search_case workload_case = load_case("workload");
@@ -1026,6 +1310,50 @@
     run_search(load_case("small"));
   endtask
 
+  task automatic test_status_lag();
+    search_case tiny_case = load_case("tiny");
+    real leads [4] = '{1.0, 5.0, 11.0, 16.0};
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
+    status_change_reads(CHANGE_READY_RISE, 0.35, bound);
+    ahb_check(ADDR_CONFIG, CONFIG_DEFAULT);
+
+    // idle engine, reset late in the hclk low phase
+    status_lag_reads("ENGINE_READY", ENGINE_READY | STATUS_BUSY, ENGINE_READY, 0.35, bound);
+    wait_cycles(40);
+    status_change_reads(CHANGE_READY_RISE, 0.75, bound);
+
+    // search in its capture, reset in the hclk high phase
+    offer_case(tiny_case);
+    status_change_reads(CHANGE_BUSY_RISE, leads[0], bound);
+    wait_cycles(1000);
+    status_lag_reads("ENGINE_READY and BUSY", ENGINE_READY | STATUS_BUSY, ENGINE_READY | STATUS_BUSY, 0.75, bound);
+    wait_cycles(40);
+    status_change_reads(CHANGE_READY_RISE, 0.55, bound);
+
+    // whole searches, the last result held until BUSY can fall at the lead
+    foreach (leads[k]) begin
+      ready_mode = READY_LOW;
+      offer_case(tiny_case);
+      status_change_reads(CHANGE_BUSY_RISE, leads[k], bound);
+      while (!cm_res_valid)
+        @(tick);
+      status_change_reads(CHANGE_BUSY_FALL, leads[k], bound);
+      assert_engine_reset();
+      wait_cycles(40);
+      status_change_reads(CHANGE_READY_RISE, 0.55, bound);
+    end
+  endtask
+
   // MAIN
   initial begin
     period_ns = 9.43;
@@ -1146,6 +1474,10 @@
         cycle_limit = 200000;
         test_small();
       end
+      "status_lag": begin
+        cycle_limit = 200000;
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
