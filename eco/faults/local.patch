deliberate test bug: 0x11C is decoded as a local register of the APB side
and reads 0 at once, also while the core is in reset.

--- a/rtl/rishi_apb.sv
+++ b/rtl/rishi_apb.sv
@@ -98,6 +98,7 @@
       ADDRESS_IRQ_STATUS: local_read_data = {29'd0, irq_status};
       ADDRESS_IRQ_ENABLE: local_read_data = {29'd0, irq_enable};
       ADDRESS_LINK:       local_read_data = {31'd0, core_up_synced};
+      12'h11C:            local_read_data = 32'd0;
       default:            local_mapped = 1'b0;
     endcase
   end
