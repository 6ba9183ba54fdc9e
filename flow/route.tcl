# ============================================================================
# route.tcl  Detailed route and antenna repair
# ============================================================================

source flow/setup.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# The routed database is kept before the antenna rounds, so that a failed
# round does not cost the first route.
save_stage 5_2_drt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each round reruns the router's first passes, so at most three are run.
# Diodes for the bank pins go beside them in the channels, so the channel
# fences are opened for the repair (with them closed, 118 diodes could not
# be legalized, run P10). Every cell then standing in a channel joins that
# channel's group before the fences close.
proc open_fences {} {
    set ::opened {}
    foreach region [$::block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            $region setRegionType INCLUSIVE
            lappend ::opened $region
        }
    }
}

proc close_fences {} {
    foreach region $::opened {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$::block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
                set cell [$inst getBBox]
                set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
                set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
        $region setRegionType EXCLUSIVE
    }
}

set antenna_report $flow_dir/reports/route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set first_antenna_nets $antenna_nets
set rounds 0
while {$antenna_nets > 0 && $rounds < 3} {
    incr rounds
    open_fences
    set repaired [repair_antennas sg13g2_antennanp -iterations 1]
    close_fences
    if {!$repaired} break
    check_placement -verbose
    global_connect
    file delete -force $drc_report
    detailed_route {*}$router_options
    set antenna_nets [check_antennas -report_file $antenna_report]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router writes its report after the last iteration, violations or none.
if {![file exists $drc_report]} {
    error "the router wrote no violation report ($drc_report)"
}
set file [open $drc_report]
set violation_text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $violation_text]

set unrouted {}
set wire_length 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
        continue
    }
    incr wire_length [$wire getLength]
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $flow_dir/reports/route.rpt w]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "unrouted nets" [llength $unrouted]]
puts $summary [format "%-24s %10d" "antenna nets first" $first_antenna_nets]
puts $summary [format "%-24s %10d" "antenna nets" $antenna_nets]
puts $summary [format "%-24s %10d" "antenna rounds" $rounds]
puts $summary [format "%-24s %10d" "antenna diodes" $diodes]
puts $summary [format "%-24s %10.0f um" "wire length" [expr {double($wire_length) / $dbu}]]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $flow_dir/reports/route.rpt]

set problems {}
if {$violations} {
    puts [join [lrange [split $violation_text "\n"] 0 59] "\n"]
    lappend problems "$violations router violations remain, see $drc_report"
}
if {[llength $unrouted]} {
    lappend problems "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}
if {$antenna_nets} {
    lappend problems "$antenna_nets nets break the antenna rules, see $antenna_report"
}
if {[llength $problems]} {
    error [join $problems "; "]
}

save_stage 5_2_route
