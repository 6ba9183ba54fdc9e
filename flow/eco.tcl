# ============================================================================
# eco.tcl  Timing repair on extracted parasitics of the routed block
# ============================================================================

source flow/setup.tcl
open_stage 5_3_antenna
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules hold one model, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_dir/5_4_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set before_setup [sta::worst_slack -max -corner slow]
set before_tns   [sta::total_negative_slack -max -corner slow]
set before_hold  [sta::worst_slack -min -corner fast]
puts [format "before: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $before_setup $before_tns $before_hold]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The channel regions are lifted while repair adds cells, because a hold
# buffer on a read register's scan input lands inside one, and the legalizer
# keeps every other cell out of a region, exclusive or inclusive (DPL-0036,
# run P10). They are made again with their members and every new cell in
# them, as in the antenna stage.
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

lift_regions

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# UnbufferMove crashed in estimateSlewsAfterBufferRemoval on the extracted
# parasitics (signal 11, run P10), so the routed repair leaves it out too.
repair_timing -setup -sequence "sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.03
detailed_placement
restore_regions

# Wires of every net that a new, resized or moved cell touches are routed
# again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]
        && [dict get $old_cells $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
# The signal nets of the antenna stage's last router violations are routed
# again too. That stage writes no router report when it adds no diode.
set antenna_drc $flow_dir/reports/antenna_drc.rpt
if {[file exists $antenna_drc]} {
    set file [open $antenna_drc]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
    }
    close $file
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "nets touched by the repair: [dict size $touched]"

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
set drc_report $flow_dir/reports/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/eco_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $flow_dir/reports/eco_timing.rpt

set summary [open $flow_dir/reports/eco.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS before" $before_setup]
puts $summary [format "%-24s %10.3f ns" "setup TNS before" $before_tns]
puts $summary [format "%-24s %10.3f ns" "hold WNS before" $before_hold]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d" "nets touched" [dict size $touched]]
puts $summary [format "%-24s %10d" "router violations" $violations]
close $summary
puts [exec cat $flow_dir/reports/eco.rpt]

if {$violations} {
    error "$violations router violations after the repair, see $drc_report"
}

save_stage 5_4_eco
