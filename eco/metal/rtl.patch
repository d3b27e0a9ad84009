diff --git a/rtl/dms_axi_slave.sv b/rtl/dms_axi_slave.sv
index b779380..3570279 100644
--- a/rtl/dms_axi_slave.sv
+++ b/rtl/dms_axi_slave.sv
@@ -1,7 +1,9 @@
 // AXI4-Lite slave on aclk, one write and one read at a time. READY rises for one cycle after
 // the VALIDs have been seen while no response of that kind is owed; address and data are
-// registered at that edge, and since AXI forbids withdrawing VALID, the READY cycle itself is
-// the handshake. While the core is in reset READY stays low, but owed responses complete.
+// registered at that edge. A transfer takes place at the edge that ends the READY cycle only
+// where its VALIDs are still high there: a master in reset drops them, as AXI allows, before
+// the synchronized reset reaches the slave. While the core is in reset READY stays low, but
+// owed responses complete.
 module dms_axi_slave
   import dms_top_pkg::*;
 (
@@ -34,7 +36,8 @@ module dms_axi_slave
   input  logic        write_error,
   output logic [11:0] read_address,
   input  logic [31:0] read_data,
-  input  logic        read_error
+  input  logic        read_error,
+  output logic        read_taken
 );
 
   logic write_ready;
@@ -42,6 +45,12 @@ module dms_axi_slave
   logic read_ready;
   logic read_failed;
 
+  // The handshakes: READY with the VALIDs at the edge that ends the READY cycle
+  logic write_accepted;
+  logic read_accepted;
+  assign write_accepted = write_ready & s_axi_awvalid & s_axi_wvalid;
+  assign read_accepted = read_ready & s_axi_arvalid;
+
   // Request registers
   always_ff @(posedge aclk) begin
     write_address <= s_axi_awaddr;
@@ -58,7 +67,7 @@ module dms_axi_slave
       write_failed <= 1'b0;
     end else begin
       write_ready <= s_axi_awvalid & s_axi_wvalid & !write_ready & !s_axi_bvalid & core_running;
-      if (write_ready) begin
+      if (write_accepted) begin
         s_axi_bvalid <= 1'b1;
         write_failed <= write_error;
       end else if (s_axi_bready) begin
@@ -71,7 +80,7 @@ module dms_axi_slave
   assign s_axi_bresp = write_failed ? RESP_SLVERR : RESP_OKAY;
   assign s_axi_awready = write_ready;
   assign s_axi_wready = write_ready;
-  assign write_enable = write_ready;
+  assign write_enable = write_accepted;
 
   // Read channel
   always_ff @(posedge aclk) begin
@@ -82,7 +91,7 @@ module dms_axi_slave
       read_failed <= 1'b0;
     end else begin
       read_ready <= s_axi_arvalid & !read_ready & !s_axi_rvalid & core_running;
-      if (read_ready) begin
+      if (read_accepted) begin
         s_axi_rvalid <= 1'b1;
         s_axi_rdata <= read_data;
         read_failed <= read_error;
@@ -95,4 +104,7 @@ module dms_axi_slave
   assign s_axi_rresp = read_failed ? RESP_SLVERR : RESP_OKAY;
   assign s_axi_arready = read_ready;
 
+  // High while the next aclk edge loads read_data into RDATA
+  assign read_taken = read_accepted & axi_reset_n;
+
 endmodule
diff --git a/rtl/dms_lane.sv b/rtl/dms_lane.sv
index bf24ca8..52ce601 100644
--- a/rtl/dms_lane.sv
+++ b/rtl/dms_lane.sv
@@ -189,9 +189,10 @@ module dms_lane
   end
 
   // Duplicates
-  // Two copies of one muon lie within one step in eta and in phi, dist <= 2, and no window
-  // takes their pair. A sum of two squares is never 3, so dist > 2 is any bit above bit 1.
-  assign distinct = |stage2_dist[DIST_WIDTH-1:2];
+  // Two copies of one muon lie within one step in eta and in phi, dist <= 2, and carry one
+  // charge, so no window takes their pair. A close pair of opposite charge is two muons. A
+  // sum of two squares is never 3, so dist > 2 is any bit above bit 1.
+  assign distinct = |stage2_dist[DIST_WIDTH-1:2] | stage2_opposite;
 
   // The fold keeps fphi within the table; the guard only gives the other codes a value
   always_ff @(posedge stage_clk[3]) begin
diff --git a/rtl/dms_registers.sv b/rtl/dms_registers.sv
index 25fff5a..fa9de66 100644
--- a/rtl/dms_registers.sv
+++ b/rtl/dms_registers.sv
@@ -19,7 +19,9 @@ module dms_registers
   output logic                           read_error,
 
   input  logic                           push_busy,
+  input  logic                           framing_flag,
   input  logic [COUNTERS-1:0][31:0]      counters,
+  output logic                           status_selected,
 
   output setting_registers_t             settings,
   output logic                           push_toggle
@@ -58,6 +60,7 @@ module dms_registers
 
   assign write_word = word_of(write_address);
   assign read_word = word_of(read_address);
+  assign status_selected = read_word == word_of(ADDR_STATUS);
 
   // Writable addresses
   always_comb begin
@@ -126,8 +129,8 @@ module dms_registers
   always_comb begin
     read_data = '0;
     read_error = 1'b1;
-    if (read_word == word_of(ADDR_STATUS)) begin
-      read_data = 32'(push_busy);
+    if (status_selected) begin
+      read_data = 32'({framing_flag, push_busy});
       read_error = 1'b0;
     end
     for (int w = 0; w < WINDOWS; w++) begin
diff --git a/rtl/dms_status.sv b/rtl/dms_status.sv
index 14ca451..ebebe73 100644
--- a/rtl/dms_status.sv
+++ b/rtl/dms_status.sv
@@ -1,6 +1,7 @@
 // Status counters on clk, cleared by the core reset and wrapping at 2^32. The events come
 // from both ends of the control strip, so they are registered first, and each count lands
-// one cycle after its event.
+// one cycle after its event. The framing flag is set with its counter and cleared by a read
+// of STATUS at the clk edge that is the read's aclk edge.
 module dms_status
   import dms_pkg::*;
   import dms_top_pkg::*;
@@ -12,7 +13,9 @@ module dms_status
   input  logic                      framing_error,
   input  logic [1:0]                phi_errors,
   input  logic                      echo_error,
-  output logic [COUNTERS-1:0][31:0] counters
+  input  logic                      status_read,
+  output logic [COUNTERS-1:0][31:0] counters,
+  output logic                      framing_flag
 );
 
   logic [COUNTERS-1:0][1:0] increments;
@@ -42,4 +45,17 @@ module dms_status
     end
   end
 
+  // Framing flag
+  // Its register has no reset pin, so the core reset clears it through D. A set on the edge
+  // of a clearing read wins, so no ignored cand_first goes unseen.
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      framing_flag <= 1'b0;
+    end else if (increments_sampled[COUNT_FRAMING][0]) begin
+      framing_flag <= 1'b1;
+    end else if (status_read) begin
+      framing_flag <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/dms_top.sv b/rtl/dms_top.sv
index 8d3483c..ff8d869 100644
--- a/rtl/dms_top.sv
+++ b/rtl/dms_top.sv
@@ -68,6 +68,9 @@ module dms_top
   logic                              push_toggle;
   logic                              push_busy;
   logic [COUNTERS-1:0][31:0]         counters;
+  logic                              read_taken;
+  logic                              status_selected;
+  logic                              framing_flag;
 
   // Status events
   logic                              event_accepted;
@@ -141,24 +144,27 @@ module dms_top
     .write_error   (write_error),
     .read_address  (read_address),
     .read_data     (read_data),
-    .read_error    (read_error)
+    .read_error    (read_error),
+    .read_taken    (read_taken)
   );
 
   dms_registers u_registers (
-    .aclk          (aclk),
-    .axi_reset_n   (axi_reset_n),
-    .write_enable  (write_enable),
-    .write_address (write_address),
-    .write_data    (write_data),
-    .write_strobe  (write_strobe),
-    .write_error   (write_error),
-    .read_address  (read_address),
-    .read_data     (read_data),
-    .read_error    (read_error),
-    .push_busy     (push_busy),
-    .counters      (counters),
-    .settings      (settings),
-    .push_toggle   (push_toggle)
+    .aclk            (aclk),
+    .axi_reset_n     (axi_reset_n),
+    .write_enable    (write_enable),
+    .write_address   (write_address),
+    .write_data      (write_data),
+    .write_strobe    (write_strobe),
+    .write_error     (write_error),
+    .read_address    (read_address),
+    .read_data       (read_data),
+    .read_error      (read_error),
+    .push_busy       (push_busy),
+    .framing_flag    (framing_flag),
+    .counters        (counters),
+    .status_selected (status_selected),
+    .settings        (settings),
+    .push_toggle     (push_toggle)
   );
 
   // Status counters
@@ -170,7 +176,9 @@ module dms_top
     .framing_error  (framing_error),
     .phi_errors     (phi_errors),
     .echo_error     (echo_error),
-    .counters       (counters)
+    .status_read    (read_taken & status_selected & axi_phase),
+    .counters       (counters),
+    .framing_flag   (framing_flag)
   );
 
   // Chain head
