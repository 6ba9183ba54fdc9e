# ============================================================================
# common.sdc  Environment and crossings shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock propagation
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is the pF, a slip for the 64 fF where its tables end. The read
# data outputs are held to 64 fF here.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Every crossing ends in the first stage of a two-flop synchronizer or in a
# register whose data the sender holds stable until the acknowledge returns.
# One clk period bounds the skew between held bits well inside the two-cycle
# synchronizer delay, so the bits have settled before they are sampled.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds for the crossings from the APB side into the core.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks have no phase relation, so a hold check between them has no
# meaning. The setup bound above stays in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
