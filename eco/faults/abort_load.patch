deliberate test bug: WINDOW_SUM also takes the partial sum when the search
is aborted.

--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -307,6 +307,11 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) window_sum <= 26'd0;
+    else if (report_make || (abort && state != IDLE)) window_sum <= window_accumulator;
+  end
+
   // ==========================================================================
   // Neighbour values
   // ==========================================================================
@@ -351,13 +356,11 @@
     if (!rst_n) begin
       report_beat0           <= 64'd0;
       report_beat1           <= 64'd0;
-      window_sum             <= 26'd0;
       recenter_delay_start   <= 10'd0;
       recenter_doppler_start <= 8'd0;
     end else begin
       report_beat0           <= beat0;
       report_beat1           <= beat1;
-      window_sum             <= window_accumulator;
       recenter_delay_start   <= peak_delay - 10'd32;
       recenter_doppler_start <= peak_doppler - {4'd0, nbins[4:1]};
     end
