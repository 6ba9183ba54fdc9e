deliberate test bug: the pair sums are 16 bits wide, so the carry of two
saturated hypotheses is lost.

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -234,7 +234,7 @@
     end
   end
 
-  logic [16:0] pair_sum [0:1];
+  logic [15:0] pair_sum [0:1];
 
   always_ff @(posedge search_clk) begin
     for (int pair = 0; pair < 2; pair++) begin
