diff -ru a/rtl/barinas_ltm.sv b/rtl/barinas_ltm.sv
--- a/rtl/barinas_ltm.sv
+++ b/rtl/barinas_ltm.sv
@@ -119,7 +119,9 @@
     .s_grid_tdata  (s_grid_tdata),
     .s_grid_tuser  (s_grid_tuser),
     .s_grid_tvalid (s_grid_tvalid),
+    .s_grid_tlast  (s_grid_tlast),
     .s_grid_tready (s_grid_tready),
+    .scan_en       (scan_en),
     .rearm         (grid_rearm),
     .head_valid    (grid_head_valid),
     .head_data     (grid_head_data),
@@ -566,7 +568,4 @@
     .m_gain_tready (m_gain_tready)
   );
 
-  logic unused_tlast;
-  assign unused_tlast = s_grid_tlast;
-
 endmodule
diff -ru a/rtl/ltm_grid_in.sv b/rtl/ltm_grid_in.sv
--- a/rtl/ltm_grid_in.sv
+++ b/rtl/ltm_grid_in.sv
@@ -8,7 +8,9 @@
   input  logic [63:0] s_grid_tdata,
   input  logic        s_grid_tuser,
   input  logic        s_grid_tvalid,
+  input  logic        s_grid_tlast,
   output logic        s_grid_tready,
+  input  logic        scan_en,
   input  logic        rearm,
   output logic        head_valid,
   output logic [63:0] head_data,
@@ -25,6 +27,7 @@
   logic                  accept;
   logic                  closing;
   logic                  open;
+  logic                  drop;
   logic [8:0]            grid_count;
   logic                  pin_valid;
   logic [63:0]           pin_data;
@@ -60,6 +63,25 @@
       end else if (accept && !s_grid_tuser) begin
         grid_count <= grid_count + 9'd1;
       end
+
+      // Hold only the lowest bit at 0 while dropping. The count is 0 when drop is set and
+      // cannot carry out of bit 0, so the whole count stays 0 and closing cannot fire.
+      if (drop) begin
+        grid_count[0] <= 1'b0;
+      end
+    end
+  end
+
+  // Drop every beat after a frame whose last grid beat came without TLAST, up to and
+  // including the next beat with TLAST. The register is in no scan chain, so scan_en clears
+  // it to keep it a known 0 at every capture.
+  always_ff @(posedge clk) begin
+    if (rst || scan_en) begin
+      drop <= 1'b0;
+    end else if (closing && !s_grid_tlast) begin
+      drop <= 1'b1;
+    end else if (accept && s_grid_tlast) begin
+      drop <= 1'b0;
     end
   end
 
@@ -70,7 +92,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || drop) begin
       pin_valid <= 1'b0;
     end else begin
       pin_valid <= accept;
