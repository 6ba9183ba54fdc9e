deliberate test bug: the window accumulator is not cleared at the start of
a search, so each sum carries the previous ones.

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -300,8 +300,6 @@
   always_ff @(posedge search_clk or negedge rst_n) begin
     if (!rst_n) begin
       window_accumulator <= 26'd0;
-    end else if (state == SCAN && scan_address == 8'd0) begin
-      window_accumulator <= 26'd0;
     end else if (pair_valid) begin
       window_accumulator <= window_accumulator + {9'd0, pair_sum[0]} + {9'd0, pair_sum[1]};
     end
