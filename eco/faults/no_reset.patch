deliberate test bug: WINDOW_SUM is not reset by rst_n.

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -351,7 +351,6 @@
     if (!rst_n) begin
       report_beat0           <= 64'd0;
       report_beat1           <= 64'd0;
-      window_sum             <= 26'd0;
       recenter_delay_start   <= 10'd0;
       recenter_doppler_start <= 8'd0;
     end else begin
