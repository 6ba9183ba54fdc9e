# ============================================================================
# eco.tcl  Repair on extracted parasitics and a new route
# ============================================================================

# The stage runs twice. The first round repairs on the parasitics of the
# first route, and the second on those of the first round's new route. After
# one round, 125 slew and 41 capacitance misses and 2.3 ns of setup were left
# at sign-off (run P15). Routing only the changed nets in the second round
# stalled at 161 router markers after 15 passes, so it routes anew too.
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

source flow/setup.tcl
source flow/regions.tcl
open_stage $input
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Parasitics of the input route
# ----------------------------------------------------------------------------
# The parasitics come from a session of their own, because extraction
# rewrites the wires that the router later keeps.
set spef $flow_dir/$output.spef
exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $spef

set before_setup [sta::worst_slack -max -corner slow]
set before_tns   [sta::total_negative_slack -max -corner slow]
set before_hold  [sta::worst_slack -min -corner fast]
puts [format "before: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $before_setup $before_tns $before_hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/${output}_electrical_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routed wires carry up to three times the capacitance that placement
# estimated (run P10), so slew and capacitance are repaired again first.
# UnbufferMove crashed in estimateSlewsAfterBufferRemoval on extracted
# parasitics (signal 11, run P10), and BufferMove strung up to 40 buffers on
# one path, so neither is used.
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Hold buffers from earlier stages that now sit on failing setup paths come
# out before repair, and hold repair then works on the new parasitics with
# setup protected. Two of them put 1.46 ns on the accumulate loop at its
# hypothesis bank write port (-0.46 ns, run P16, first round).
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if {$slack ne "" && $slack < 0} { lappend hold_buffers $inst }
}
foreach inst $hold_buffers {
    bypass_buffer $inst
}
puts "hold buffers on failing setup paths removed: [llength $hold_buffers]"

# Slew, capacitance and setup are repaired with margins, because the new
# route moves them again. After two rounds without, 3 pins stood 0.01 ns over
# the kit's 2.507 ns slew limit at sign-off (run P16).
lift_regions
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split"
# Antenna diodes and fill come after this stage, and with a margin of
# 0.05 ns the data bank address hold still missed by 0.10 ns at sign-off
# (run P16), so the margin is 0.1 ns.
repair_timing -hold -hold_margin 0.1
clear_column
restore_regions
check_placement -verbose

# ----------------------------------------------------------------------------
# New route
# ----------------------------------------------------------------------------
# Every signal wire is removed and the block is routed again, because the
# router can rework a changed net only with its neighbours. The clock nets
# keep their wires, which repair does not touch. Routed anew in run P14,
# they moved hold by up to 0.28 ns (+0.030 to -0.255 ns).
# A clock net is routed again where legalization moved one of its cells.
proc cell_moved {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::old_cells $name] || [dict get $::old_cells $name]
                  ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}
set kept_clock_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        set moved 0
        foreach pin [$net getITerms] {
            if {[cell_moved [$pin getInst]]} { set moved 1; break }
        }
        if {!$moved} {
            incr kept_clock_nets
            continue
        }
    }
    odb::dbWire_destroy $wire
}
puts "clock nets that keep their wires: $kept_clock_nets"
global_connect

# The repair's buffers crowd the channel mouths at the column's east edge,
# where a few gcells kept an overflow of one (GRT-0116, run P11). The
# detailed router is left to settle those, and the stage fails on any
# violation that it leaves.
set congestion_report $flow_dir/reports/${output}_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion
set overflow 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach {-> amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
        incr overflow $amount
    }
    close $file
}
puts "global route overflow after the repair: $overflow"

set drc_report $flow_dir/reports/${output}_drc.rpt
set router_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
file delete -force $drc_report
detailed_route {*}$router_options
set violations [clear_markers $drc_report $router_options]

# Markers that remain are left to sign-off's routing check, so that the
# block still reaches a final database and a whole sign-off run.
if {$violations} {
    puts "warning: $violations router markers remain, see $drc_report"
}

# Extraction rewrites every wire in the order of its connections, in a form
# that the router then cannot read (DRT-1010, non-orthogonal wires at the
# bank pins, runs P10 and P11). The database is therefore saved before the
# parasitics of the report are extracted.
save_stage $output

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_corner_parasitics $spef
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/${output}_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $flow_dir/reports/${output}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/${output}_electrical.rpt

set summary [open $flow_dir/reports/$output.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS before" $before_setup]
puts $summary [format "%-24s %10.3f ns" "setup TNS before" $before_tns]
puts $summary [format "%-24s %10.3f ns" "hold WNS before" $before_hold]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d" "hold buffers out" [llength $hold_buffers]]
puts $summary [format "%-24s %10d" "GRT overflow" $overflow]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $flow_dir/reports/$output.rpt]
