# ============================================================================
# antenna.tcl  Antenna diodes and the router on their nets
# ============================================================================

source flow/setup.tcl
source flow/regions.tcl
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
set antenna_nets [check_antennas -report_file $antenna_report]
set first_antenna_nets $antenna_nets
set rounds 0
while {$antenna_nets > 0 && $rounds < 3} {
    incr rounds
    lift_regions
    set repaired [repair_antennas sg13g2_antennanp -iterations 1]
    restore_regions
    if {!$repaired} break
    check_placement -verbose
    global_connect
    file delete -force $drc_report
    detailed_route {*}$router_options
    set antenna_nets [check_antennas -report_file $antenna_report]
}

set violations 0
if {$rounds} {
    set violations [clear_markers $drc_report $router_options]
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
}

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
