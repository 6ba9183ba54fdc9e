deliberate test bug: bit 26 of WINDOW_SUM reads 1.

--- a/rtl/rishi_core_regs.sv
+++ b/rtl/rishi_core_regs.sv
@@ -156,7 +156,7 @@
       ADDRESS_STATUS:        read_value = status_value;
       ADDRESS_ACTIVE_WINDOW: read_value = {8'd0, window_doppler_start, 6'd0, window_delay_start};
       ADDRESS_BLOCK_CYCLES:  read_value = {15'd0, block_cycles};
-      ADDRESS_WINDOW_SUM:    read_value = {6'd0, window_sum};
+      ADDRESS_WINDOW_SUM:    read_value = {6'd1, window_sum};
       ADDRESS_REPORT0_LO:    read_value = report0_low;
       ADDRESS_REPORT0_HI:    read_value = report0_high;
       ADDRESS_REPORT1_LO:    read_value = report1_low;
