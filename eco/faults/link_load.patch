deliberate test bug: WINDOW_SUM is loaded only with a report that goes
onto the link, so a dropped report leaves it unchanged.

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -357,7 +357,7 @@
     end else begin
       report_beat0           <= beat0;
       report_beat1           <= beat1;
-      window_sum             <= window_accumulator;
+      window_sum             <= report_valid ? window_sum : window_accumulator;
       recenter_delay_start   <= peak_delay - 10'd32;
       recenter_doppler_start <= peak_doppler - {4'd0, nbins[4:1]};
     end
