# ============================================================================
# antenna.tcl  Antenna diodes and the router on their nets
# ============================================================================

source flow/setup.tcl
open_stage 5_2_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set drc_report     $flow_dir/reports/antenna_drc.rpt
set antenna_report $flow_dir/reports/antenna.rpt
set router_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# ----------------------------------------------------------------------------
# Channel regions lifted for the repair
# ----------------------------------------------------------------------------
# Diodes for the bank pins go beside them in the channels. The legalizer
# keeps every cell that is not a group member out of a region, exclusive or
# inclusive (118 diodes failed, DPL-0036, run P10), so the regions are
# removed for the repair and made again with their members and every cell
# that then stands in them.
proc lift_regions {} {
    set ::lifted {}
    foreach region [$::block getRegions] {
        set group   [lindex [$region getGroups] 0]
        set members [lmap inst [$group getInsts] {$inst getName}]
        set boxes   [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        lappend ::lifted [list [$region getName] [$region getRegionType] [$group getName] $boxes $members]
        foreach name $members {
            $group removeInst [$::block findInst $name]
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

proc restore_regions {} {
    foreach entry $::lifted {
        lassign $entry region_name type group_name boxes members
        set region [odb::dbRegion_create $::block $region_name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $group_name]
        foreach name $members {
            $group addInst [$::block findInst $name]
        }
        # A new cell across the channel's east end moves just out of it
        set site [expr {round(0.48 * [$::block getDbUnitsPerMicron])}]
        foreach inst [$::block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
                if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1} {
                    $group addInst $inst
                } else {
                    $inst setLocation [expr {($x1 + $site - 1) / $site * $site}] [$cell yMin]
                }
            }
        }
    }
    detailed_placement
}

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
    if {![file exists $drc_report]} {
        error "the router wrote no violation report ($drc_report)"
    }
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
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

# Router violations that remain are left to the ECO stage, which routes the
# nets in them again.
if {$antenna_nets} {
    error "$antenna_nets antenna nets remain, see $antenna_report"
}

save_stage 5_3_antenna
