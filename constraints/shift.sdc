# ============================================================================
# shift.sdc  Scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, which routes each reset port straight to
# its registers, so the resets are timed as synchronous inputs here.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
# Every port gets 10 ns of the 40 ns shift cycle on the clock of its domain.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# clk domain
set core_inputs [get_ports -regexp {rst_n|s_axis_.*|report_ready|bist_(en|sel|men|wen|ren|addr|din|bm).*|scan_en|test_mode}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -regexp {report_(valid|data|last).*|bist_dout.*}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.00 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.00 $core_outputs

# pclk domain
set apb_inputs  [get_ports -regexp {presetn|apb_(psel|penable|pwrite|paddr|pwdata).*}]
lappend apb_inputs {*}[get_ports {scan_in[7]}]
set apb_outputs [get_ports -regexp {apb_(prdata|pready|pslverr).*|irq}]
lappend apb_outputs {*}[get_ports {scan_out[7]}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.00 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.00 $apb_outputs
