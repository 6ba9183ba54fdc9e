# ============================================================================
# func.sdc  Functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 7.30 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so each reset reaches its registers
# through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Sample stream, west edge
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay  {*}$core_clock -max 2.90 $sample_inputs
set_input_delay  {*}$core_clock -min 0.00 $sample_inputs

# Report link, east edge
set report_outputs [get_ports {report_valid report_data[*] report_last}]
set_input_delay  {*}$core_clock -max 3.65 [get_ports report_ready]
set_input_delay  {*}$core_clock -min 0.00 [get_ports report_ready]
set_output_delay {*}$core_clock -max 3.65 $report_outputs
set_output_delay {*}$core_clock -min 0.00 $report_outputs

# APB, north edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 9.00 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.00 $apb_inputs
set_output_delay {*}$apb_clock -max 9.00 $apb_outputs
set_output_delay {*}$apb_clock -min 0.00 $apb_outputs

# Interrupt and the pclk scan chain, south edge
set apb_test_inputs  [get_ports {scan_in[7]}]
set apb_test_outputs [get_ports {irq scan_out[7]}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_test_inputs
set_input_delay  {*}$apb_clock -min 0.00 $apb_test_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_test_outputs
set_output_delay {*}$apb_clock -min 0.00 $apb_test_outputs

# SRAM BIST, test controls and the clk scan chains, south edge
set core_test_inputs [get_ports -regexp {bist_(en|sel|men|wen|ren|addr|din|bm).*|scan_en|test_mode}]
lappend core_test_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports -regexp {bist_dout.*}]
lappend core_test_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 3.65 $core_test_inputs
set_input_delay  {*}$core_clock -min 0.00 $core_test_inputs
set_output_delay {*}$core_clock -max 3.65 $core_test_outputs
set_output_delay {*}$core_clock -min 0.00 $core_test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through a two-flop
# synchronizer, so their ports carry no clock. One clk period bounds the
# assertion's spread to the synchronizer flops.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An input with no clock has no hold relation to check.
set_false_path -hold -from [get_ports {rst_n presetn}]
