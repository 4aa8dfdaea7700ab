--- a/rtl/trg_ffe.sv
+++ b/rtl/trg_ffe.sv
@@ -34,6 +34,7 @@
   localparam int ROWS = DIGITS + 1;
   localparam logic [WIDTH-1:0] ROUND = WIDTH'(4096);
   localparam logic [15:0] TAP_ONE = 16'h2000;
+  localparam int PRE_BLOCK_BITS = 6;
 
   function automatic int rows_after(int rows, int levels);
     int remaining;
@@ -223,7 +224,16 @@
     end
 
     assign lower = (err_negative == err_signs[k]);
-    assign at_limit = lower ? (weight[k] == 16'h8000) : (weight[k] == 16'h7FFF);
+
+    // The precursor tap steps only inside the aligned block of
+    // 2**PRE_BLOCK_BITS values that holds its written value, so that a
+    // phase-detector bias cannot walk it, and the lock point with it, past
+    // the stamp tolerance.
+    if (k == 0) begin : block_limit
+      assign at_limit = lower ? ~|weight[k][PRE_BLOCK_BITS-1:0] : &weight[k][PRE_BLOCK_BITS-1:0];
+    end else begin : range_limit
+      assign at_limit = lower ? (weight[k] == 16'h8000) : (weight[k] == 16'h7FFF);
+    end
 
     always_ff @(posedge clk) begin
       if (tap_reset) begin
