Window sum register WINDOW_SUM at 0x11C, release 1.2: peak detector sum,
core register read path and the APB side's core address decode.
Applied with patch -p1 to a copy of rtl/ by make eco-sources.

--- a/rtl/rishi_acq.sv
+++ b/rtl/rishi_acq.sv
@@ -111,6 +111,7 @@
   logic        report_drop;
   logic [63:0] report_beat0;
   logic [63:0] report_beat1;
+  logic [25:0] window_sum;
   logic        recenter_write;
   logic [9:0]  recenter_delay_start;
   logic [7:0]  recenter_doppler_start;
@@ -362,6 +363,7 @@
     .report_drop            (report_drop),
     .report_beat0           (report_beat0),
     .report_beat1           (report_beat1),
+    .window_sum             (window_sum),
     .recenter_write         (recenter_write),
     .recenter_delay_start   (recenter_delay_start),
     .recenter_doppler_start (recenter_doppler_start)
@@ -407,6 +409,7 @@
     .window_doppler_start   (window_doppler_start),
     .report_beat0           (report_beat0),
     .report_beat1           (report_beat1),
+    .window_sum             (window_sum),
     .report_event           (report_event),
     .error_event            (error_event),
     .recenter_write         (recenter_write),
--- a/rtl/rishi_apb.sv
+++ b/rtl/rishi_apb.sv
@@ -105,7 +105,7 @@
   always_comb begin
     case (apb_paddr)
       12'h100, 12'h104, 12'h108, 12'h10C,
-      12'h110, 12'h114, 12'h118,
+      12'h110, 12'h114, 12'h118, 12'h11C,
       12'h120, 12'h124, 12'h128, 12'h12C,
       12'h130, 12'h134, 12'h138,
       12'h140, 12'h144, 12'h148: core_mapped = 1'b1;
--- a/rtl/rishi_core_regs.sv
+++ b/rtl/rishi_core_regs.sv
@@ -43,6 +43,7 @@
   input  logic [7:0]  window_doppler_start,
   input  logic [63:0] report_beat0,
   input  logic [63:0] report_beat1,
+  input  logic [25:0] window_sum,
   input  logic        report_event,
   input  logic        error_event,
   input  logic        recenter_write,
@@ -67,6 +68,7 @@
   localparam logic [11:0] ADDRESS_STATUS        = 12'h110;
   localparam logic [11:0] ADDRESS_ACTIVE_WINDOW = 12'h114;
   localparam logic [11:0] ADDRESS_BLOCK_CYCLES  = 12'h118;
+  localparam logic [11:0] ADDRESS_WINDOW_SUM    = 12'h11C;
   localparam logic [11:0] ADDRESS_REPORT0_LO    = 12'h120;
   localparam logic [11:0] ADDRESS_REPORT0_HI    = 12'h124;
   localparam logic [11:0] ADDRESS_REPORT1_LO    = 12'h128;
@@ -154,6 +156,7 @@
       ADDRESS_STATUS:        read_value = status_value;
       ADDRESS_ACTIVE_WINDOW: read_value = {8'd0, window_doppler_start, 6'd0, window_delay_start};
       ADDRESS_BLOCK_CYCLES:  read_value = {15'd0, block_cycles};
+      ADDRESS_WINDOW_SUM:    read_value = {6'd0, window_sum};
       ADDRESS_REPORT0_LO:    read_value = report0_low;
       ADDRESS_REPORT0_HI:    read_value = report0_high;
       ADDRESS_REPORT1_LO:    read_value = report1_low;
--- a/rtl/rishi_peak.sv
+++ b/rtl/rishi_peak.sv
@@ -31,6 +31,7 @@
   output logic        report_drop,
   output logic [63:0] report_beat0,
   output logic [63:0] report_beat1,
+  output logic [25:0] window_sum,
 
   output logic        recenter_write,
   output logic [9:0]  recenter_delay_start,
@@ -233,10 +234,13 @@
     end
   end
 
+  logic [16:0] pair_sum [0:1];
+
   always_ff @(posedge search_clk) begin
     for (int pair = 0; pair < 2; pair++) begin
       pair_right[pair] <= (word_field[2*pair+1] > word_field[2*pair]);
       pair_value[pair] <= (word_field[2*pair+1] > word_field[2*pair]) ? word_field[2*pair+1] : word_field[2*pair];
+      pair_sum[pair]   <= {1'b0, word_field[2*pair+1]} + {1'b0, word_field[2*pair]};
     end
     pair_address <= tag_address[3];
   end
@@ -286,6 +290,24 @@
   end
 
   // ==========================================================================
+  // Window sum
+  // ==========================================================================
+
+  // Every scanned word is added once, in the cycle in which its pair values
+  // are compared. Neighbour reads never set pair_valid.
+  logic [25:0] window_accumulator;
+
+  always_ff @(posedge search_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_accumulator <= 26'd0;
+    end else if (state == SCAN && scan_address == 8'd0) begin
+      window_accumulator <= 26'd0;
+    end else if (pair_valid) begin
+      window_accumulator <= window_accumulator + {9'd0, pair_sum[0]} + {9'd0, pair_sum[1]};
+    end
+  end
+
+  // ==========================================================================
   // Neighbour values
   // ==========================================================================
 
@@ -329,11 +351,13 @@
     if (!rst_n) begin
       report_beat0           <= 64'd0;
       report_beat1           <= 64'd0;
+      window_sum             <= 26'd0;
       recenter_delay_start   <= 10'd0;
       recenter_doppler_start <= 8'd0;
     end else begin
       report_beat0           <= beat0;
       report_beat1           <= beat1;
+      window_sum             <= window_accumulator;
       recenter_delay_start   <= peak_delay - 10'd32;
       recenter_doppler_start <= peak_doppler - {4'd0, nbins[4:1]};
     end
