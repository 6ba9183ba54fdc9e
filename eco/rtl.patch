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
@@ -233,17 +234,41 @@
     end
   end
 
+  // The four values of a word are reduced to a sum and a carry word beside
+  // the pair compare, and added in the next stage, so that no carry chain
+  // follows the long read data path.
+  logic [17:0] field [0:3];
+  logic [17:0] first_sum;
+  logic [17:0] first_carry;
+  logic [17:0] second_sum;
+  logic [17:0] second_carry;
+  logic [17:0] field_sum;
+  logic [17:0] field_carry;
+
+  always_comb begin
+    for (int index = 0; index < 4; index++) begin
+      field[index] = {2'b00, word_field[index]};
+    end
+    first_sum    = field[0] ^ field[1] ^ field[2];
+    first_carry  = ((field[0] & field[1]) | (field[0] & field[2]) | (field[1] & field[2])) << 1;
+    second_sum   = first_sum ^ first_carry ^ field[3];
+    second_carry = ((first_sum & first_carry) | (first_sum & field[3]) | (first_carry & field[3])) << 1;
+  end
+
   always_ff @(posedge search_clk) begin
     for (int pair = 0; pair < 2; pair++) begin
       pair_right[pair] <= (word_field[2*pair+1] > word_field[2*pair]);
       pair_value[pair] <= (word_field[2*pair+1] > word_field[2*pair]) ? word_field[2*pair+1] : word_field[2*pair];
     end
     pair_address <= tag_address[3];
+    field_sum    <= second_sum;
+    field_carry  <= second_carry;
   end
 
   logic [15:0] word_value;
   logic [1:0]  word_field_index;
   logic [7:0]  word_address;
+  logic [17:0] word_sum;
   logic        word_valid;
 
   always_ff @(posedge search_clk) begin
@@ -255,6 +280,7 @@
       word_field_index <= {1'b0, pair_right[0]};
     end
     word_address <= pair_address;
+    word_sum     <= field_sum + field_carry;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -286,6 +312,24 @@
   end
 
   // ==========================================================================
+  // Window sum
+  // ==========================================================================
+
+  // Every scanned word is added once, in the cycle in which its maximum is
+  // compared with the peak. Neighbour reads never set the valid flags.
+  logic [25:0] window_accumulator;
+
+  always_ff @(posedge search_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_accumulator <= 26'd0;
+    end else if (state == SCAN && scan_address == 8'd0) begin
+      window_accumulator <= 26'd0;
+    end else if (word_valid) begin
+      window_accumulator <= window_accumulator + {8'd0, word_sum};
+    end
+  end
+
+  // ==========================================================================
   // Neighbour values
   // ==========================================================================
 
@@ -329,11 +373,13 @@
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
