# ============================================================================
# incremental.tcl  Repair on the new route and incremental routing
# ============================================================================

source flow/setup.tcl
source flow/regions.tcl
open_stage 5_3_eco
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Parasitics of the new route
# ----------------------------------------------------------------------------
# The ECO repaired on the parasitics of the first route and then routed
# every signal net again, which left 125 slew and 41 capacitance misses and
# 2.3 ns of setup at sign-off (run P15). This stage repairs once more on the
# new route's own parasitics and routes only the nets that changed.
set spef $flow_dir/5_3_incremental.spef
exec env EXTRACT_STAGE=5_3_eco EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef

set before_setup [sta::worst_slack -max -corner slow]
set before_tns   [sta::total_negative_slack -max -corner slow]
set before_hold  [sta::worst_slack -min -corner fast]
puts [format "before: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $before_setup $before_tns $before_hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/incremental_electrical_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
lift_regions
repair_design
repair_timing -setup -sequence "sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.05
clear_column
restore_regions
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
proc cell_changed {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::old_cells $name] || [dict get $::old_cells $name]
                  ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched [expr {[$net getWire] eq "NULL"}]
    foreach pin [$net getITerms] {
        if {[cell_changed [$pin getInst]]} { set touched 1; break }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed_nets
}
puts "nets routed again: $changed_nets"
global_connect

set congestion_report $flow_dir/reports/incremental_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

set drc_report $flow_dir/reports/incremental_drc.rpt
set router_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
file delete -force $drc_report
detailed_route {*}$router_options
set violations [clear_markers $drc_report $router_options]
if {$violations} {
    puts "warning: $violations router markers remain, see $drc_report"
}
save_stage 5_3_incremental

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set final_spef $flow_dir/5_3_incremental_final.spef
exec env EXTRACT_STAGE=5_3_incremental EXTRACT_SPEF=$final_spef \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $final_spef
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/incremental_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $flow_dir/reports/incremental_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/incremental_electrical.rpt

set summary [open $flow_dir/reports/incremental.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS before" $before_setup]
puts $summary [format "%-24s %10.3f ns" "setup TNS before" $before_tns]
puts $summary [format "%-24s %10.3f ns" "hold WNS before" $before_hold]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d" "nets routed again" $changed_nets]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $flow_dir/reports/incremental.rpt]
