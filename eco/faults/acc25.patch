deliberate test bug: the window accumulator is 25 bits wide, which holds
the largest sum at one lane (33,553,920) but not at two (67,107,840).

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -295,7 +295,7 @@
 
   // Every scanned word is added once, in the cycle in which its pair values
   // are compared. Neighbour reads never set pair_valid.
-  logic [25:0] window_accumulator;
+  logic [24:0] window_accumulator;
 
   always_ff @(posedge search_clk or negedge rst_n) begin
     if (!rst_n) begin
