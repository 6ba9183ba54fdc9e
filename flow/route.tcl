# ============================================================================
# route.tcl  Detailed route
# ============================================================================

source flow/setup.tcl
source flow/regions.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $flow_dir/reports/route_drc.rpt
set router_options [list -output_drc $drc_report -output_maze $flow_dir/reports/route_maze.log \
                        -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1]

file delete -force $drc_report
detailed_route {*}$router_options

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Markers that remain go to the ECO stage, which routes every signal net
# again. Two shorts at bank pins stopped run P15 here.
set violations [clear_markers $drc_report $router_options]

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $flow_dir/reports/route.rpt w]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "unrouted nets" [llength $unrouted]]
puts $summary [format "%-24s %10d" "antenna nets" [check_antennas -report_file $flow_dir/reports/route_antennas.rpt]]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $flow_dir/reports/route.rpt]

if {$violations} {
    puts "warning: $violations router markers remain, see $drc_report"
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

save_stage 5_2_route
