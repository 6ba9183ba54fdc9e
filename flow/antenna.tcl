# ============================================================================
# antenna.tcl  Antenna diodes and the router on their nets
# ============================================================================

source flow/setup.tcl
source flow/regions.tcl
source flow/closure.tcl
open_stage 5_3_eco2
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set drc_report     $flow_dir/reports/antenna_drc.rpt
set antenna_report $flow_dir/reports/antenna.rpt
set router_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round reruns the router's first passes, so at most three are run.
lassign [antenna_rounds 3 $antenna_report $router_options] first_antenna_nets antenna_nets rounds

set violations 0
if {$rounds} {
    set violations [clear_markers $drc_report $router_options]
}
set diodes [count_diodes]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $flow_dir/reports/antenna_stage.rpt w]
puts $summary [format "%-24s %10d" "antenna nets before" $first_antenna_nets]
puts $summary [format "%-24s %10d" "antenna nets after" $antenna_nets]
puts $summary [format "%-24s %10d" "rounds" $rounds]
puts $summary [format "%-24s %10d" "diodes" $diodes]
puts $summary [format "%-24s %10d" "router violations" $violations]
close $summary
puts [exec cat $flow_dir/reports/antenna_stage.rpt]

# What remains is left to sign-off's antenna and routing checks, so that the
# block still reaches a final database and a whole sign-off run.
if {$antenna_nets} {
    puts "warning: $antenna_nets antenna nets remain, see $antenna_report"
}
if {$violations} {
    puts "warning: $violations router markers remain, see $drc_report"
}

save_stage 5_4_antenna
