deliberate test bug: WINDOW_SUM is never loaded and reads 0 after every
report.

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -357,7 +357,7 @@
     end else begin
       report_beat0           <= beat0;
       report_beat1           <= beat1;
-      window_sum             <= window_accumulator;
+      window_sum             <= 26'd0;
       recenter_delay_start   <= peak_delay - 10'd32;
       recenter_doppler_start <= peak_doppler - {4'd0, nbins[4:1]};
     end
