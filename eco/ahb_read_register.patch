--- a/rtl/acq_ahb.sv
+++ b/rtl/acq_ahb.sv
@@ -27,14 +27,13 @@
 
   // ADDRESS PHASE
   logic       transfer;
+  logic       read;
   logic [1:0] byte_lanes;          // lanes 1 and 0, the only ones CONFIG uses
-  logic       id_read_q;
-  logic       config_read_q;
-  logic       status_read_q;
   logic       config_write_q;
   logic [1:0] write_lanes_q;
 
   assign transfer = hsel && htrans[1] && hready;
+  assign read     = transfer && !hwrite;
 
   always_comb begin
     case (hsize[1:0])
@@ -46,15 +45,9 @@
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      id_read_q      <= 1'b0;
-      config_read_q  <= 1'b0;
-      status_read_q  <= 1'b0;
       config_write_q <= 1'b0;
       write_lanes_q  <= '0;
     end else if (hready) begin
-      id_read_q      <= transfer && !hwrite && (haddr[11:2] == 10'd0);
-      config_read_q  <= transfer && !hwrite && (haddr[11:2] == 10'd1);
-      status_read_q  <= transfer && !hwrite && (haddr[11:2] == 10'd2);
       config_write_q <= transfer && hwrite && (haddr[11:2] == 10'd1);
       write_lanes_q  <= byte_lanes;
     end
@@ -63,18 +56,27 @@
   // CONFIG REGISTER
   logic       half_bin_enable_q;
   logic [3:0] doppler_centre_q;
+  logic       half_bin_enable_next;
+  logic [3:0] doppler_centre_next;
+
+  always_comb begin
+    half_bin_enable_next = half_bin_enable_q;
+    doppler_centre_next  = doppler_centre_q;
+    if (config_write_q && write_lanes_q[0]) begin
+      half_bin_enable_next = hwdata[0];
+    end
+    if (config_write_q && write_lanes_q[1]) begin
+      doppler_centre_next = hwdata[11:8];
+    end
+  end
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       half_bin_enable_q <= 1'b1;
       doppler_centre_q  <= '0;
-    end else if (config_write_q) begin
-      if (write_lanes_q[0]) begin
-        half_bin_enable_q <= hwdata[0];
-      end
-      if (write_lanes_q[1]) begin
-        doppler_centre_q <= hwdata[11:8];
-      end
+    end else begin
+      half_bin_enable_q <= half_bin_enable_next;
+      doppler_centre_q  <= doppler_centre_next;
     end
   end
 
@@ -97,19 +99,34 @@
   );
 
   // READ DATA
+  // The word is taken from the registers' next state at the end of the address
+  // phase, so that a write ending on the same edge is already in it.
+  logic [31:0] read_word;
+  logic [31:0] read_data_q;
+
   always_comb begin
-    hrdata = '0;
-    if (id_read_q) begin
-      hrdata = BLOCK_ID;
+    read_word = '0;
+    if (haddr[11:2] == 10'd0) begin
+      read_word = BLOCK_ID;
     end
-    if (config_read_q) begin
-      hrdata = {20'd0, doppler_centre_q, 7'd0, half_bin_enable_q};
+    if (haddr[11:2] == 10'd1) begin
+      read_word = {20'd0, doppler_centre_next, 7'd0, half_bin_enable_next};
     end
-    if (status_read_q) begin
-      hrdata = {30'd0, busy_sync, engine_ready_sync};
+    if (haddr[11:2] == 10'd2) begin
+      read_word = {30'd0, busy_sync, engine_ready_sync};
     end
   end
 
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      read_data_q <= '0;
+    end else if (hready) begin
+      read_data_q <= read ? read_word : '0;
+    end
+  end
+
+  assign hrdata = read_data_q;
+
   assign hreadyout = 1'b1;
   assign hresp     = 1'b0;
 
