--- a/rtl/dms_lane.sv
+++ b/rtl/dms_lane.sv
@@ -58,6 +58,7 @@
   logic [DETA_WIDTH-1:0]         deta;
   logic [FPHI_WIDTH-1:0]         fphi;
   logic                          isolated;
+  logic                          distinct;
 
   logic [DETA_WIDTH-1:0]         stage1_deta;
   logic [FPHI_WIDTH-1:0]         stage1_fphi;
@@ -124,7 +125,7 @@
       end
       pair_valid[1] <= pair_valid[0];
       pair_valid[2] <= pair_valid[1];
-      pair_valid[3] <= pair_valid[2] & isolated;
+      pair_valid[3] <= pair_valid[2] & isolated & distinct;
       pair_valid[7:4] <= pair_valid[6:3];
     end
   end
@@ -176,6 +177,11 @@
     end
   end
 
+  // Duplicates
+  // Two copies of one muon lie within one step in eta and in phi, dist <= 2, and no window
+  // takes their pair. A sum of two squares is never 3, so dist > 2 is any bit above bit 1.
+  assign distinct = |stage2_dist[DIST_WIDTH-1:2];
+
   // The fold keeps fphi within the table; the guard only gives the other codes a value
   always_ff @(posedge gated_clk) begin
     stage3_cosh <= COSH_TABLE[stage2_deta];
