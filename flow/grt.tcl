# ============================================================================
# grt.tcl  Global route and repair on its parasitics
# ============================================================================

source flow/setup.tcl
open_stage 4_cts
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The clock range binds only the nets between clock buffers, so the trunks
# keep the low resistance of Metal4 and Metal5 and the leaves use every layer.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 under the cell pins gives up most of its capacity. Metal3 keeps as
# much as Metal4 and Metal5 because the bank channels' buses have only
# Metal3 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set congestion_report $flow_dir/reports/grt_congestion.rpt
file delete -force $congestion_report

# A few gcells at the column's east edge, where repair's buffers beside the
# macros meet the channel mouths, kept an overflow of one or two (79 in
# total, GRT-0116, run P13). The stage reports the overflow and leaves those
# to the detailed router, whose route stage fails on any violation left.
pin_access
global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $congestion_report

# The router writes the report only while overflow remains.
proc overflow_total {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set total 0
    foreach {-> amount} [regexp -all -inline {overflow:(\d+)} $text] {
        incr total $amount
    }
    return $total
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Repair puts repeaters along the bank buses inside the channel fences and
# along the sample stream over the macros, where the legalizer cannot reach
# them (DPL-0036). Buffers, inverters and delay cells in a fence join its
# group, and any other cell there moves to the channel mouth. Every other
# cell west of the column's east edge, over a macro or in the 2 um gap
# between two pairs, moves east of the column, because the legalizer only
# searches some 240 um sideways.
set dbu    [$block getDbUnitsPerMicron]
set fences {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend fences $box
        set fence_group($box) [lindex [$region getGroups] 0]
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set mouth        [tcl::mathfunc::max {*}[lmap box $fences {$box xMax}]]
set column_right [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]

proc box_at {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $box }
    }
    return ""
}

proc settle_column {} {
    global block dbu fences fence_group mouth column_right
    set joined 0
    set moved  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set fence [box_at $x $y $fences]
        if {$fence ne ""} {
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                $fence_group($fence) addInst $inst
                incr joined
            } else {
                $inst setLocation [expr {$mouth + 2 * $dbu}] [$box yMin]
                incr moved
            }
        } elseif {$x < $column_right} {
            $inst setLocation [expr {$column_right + 4 * $dbu}] [$box yMin]
            incr moved
        }
    }
    puts "channel fences: $joined repeaters joined, $moved cells moved out of the column"
}

# Electrical repair reads placement parasitics. With global-route
# parasitics it legalizes each new wire buffer at once, before they can be
# moved out of the column, and stops on those over the macros (DPL-0036).
# The route is then redone whole, because the incremental router crashed on
# the nets that repair had added (signal 11 in addDirtyNet).
estimate_parasitics -placement
repair_design
settle_column

detailed_placement
file delete -force $congestion_report
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report

# Timing is repaired on the clock tree stage's placement parasitics and again
# after detailed routing on extracted ones, not here. On global-route
# parasitics the scan inputs of the channel registers read hold misses of
# 1.27 ns, and their hold buffers could not be legalized in the fences
# (DPL-0036, run P10).

# Antenna diodes are added after detailed routing (route.tcl). Added here,
# 15 of them beside the bank pins could not be legalized (DPL-0036).
set overflow [overflow_total $congestion_report]
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/grt_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 >> $flow_dir/reports/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/grt_timing.rpt

set summary [open $flow_dir/reports/grt.rpt w]
puts $summary [format "%-24s %10d" "GRT overflow" $overflow]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $flow_dir/reports/grt.rpt]


save_stage 5_1_grt
