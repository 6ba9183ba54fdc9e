# ============================================================================
# cts.tcl  Clock trees, timing repair and legalization
# ============================================================================

source flow/setup.tcl
open_stage 3_1_stitch
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# Only clock nets that drive other clock cells take the clock range, so the
# trunks go on Metal4 and Metal5 and the leaf nets keep the signal layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The bank channels are exclusive fences. Leaf, delay and hold buffers and
# read gates that land in one serve the read registers there and join its
# group, because
# detailed placement cannot move them the 400 um out to the channel mouth.
# A tree buffer put over a macro moves into the channel beside it for the
# same reason.
proc join_fences {} {
    set fences {}
    foreach region [$::block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            lappend fences $box [lindex [$region getGroups] 0]
        }
    }
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }

    set joined 0
    set moved  0
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        foreach macro $macros {
            if {$x < [$macro xMin] || $x > [$macro xMax] || $y < [$macro yMin] || $y > [$macro yMax]} continue
            set nearest ""
            foreach {fence group} $fences {
                if {$x < [$fence xMin] || $x > [$fence xMax]} continue
                set target [expr {$y < [$fence yMin] ? [$fence yMin] : [$fence yMax] - [$box getDY]}]
                if {$nearest eq "" || abs($target - $y) < abs([lindex $nearest 0] - $y)} {
                    set nearest [list $target]
                }
            }
            if {$nearest ne ""} {
                $inst setLocation [$box xMin] [lindex $nearest 0]
                set y [expr {[lindex $nearest 0] + [$box getDY] / 2}]
                incr moved
            }
            break
        }

        foreach {fence group} $fences {
            if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "channel fences: $moved buffers moved off the macros, $joined joined"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# pclk serves the register file's 101 sinks near the north edge and takes
# the tree builder as it stands. Leaves take at most eight sinks because
# the kit's fanout limit of 8 holds on clock nets too.
clock_tree_synthesis \
    -clk_nets                     {pclk u_apb.access_clk} \
    -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf                     sg13g2_buf_16 \
    -distance_between_buffers     300 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -apply_ndr                    none

# clk takes the designed distribution of the specification's clock tree
# section: trunk, hub, gates, H to the tap cells and the column branch.
source flow/clock_tree.tcl
join_fences
detailed_placement

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# The balance reads the global route's parasitics. Balanced on placement
# estimates to a skew of 0.314 ns, the tree read 0.557 ns extracted, with
# trees 0.2 ns apart that the estimates had put level (run P21).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion

# The platform's layer capacitances, which the global route's estimate
# reads, are 1.66e-4 pF/um on Metal4 and 0.86e-4 on Metal5. Fitted over
# the 968 routed clock nets of run P49 against sign-off's slow-corner
# extraction (which scales the kit's nominal rules by 1.12), the clock
# wires on those layers carried 1.82e-4 and 1.92e-4 pF/um. Estimated with
# the platform's values, the tree balanced to 0.26 ns read 0.65 ns
# extracted, its longest roots, mostly on Metal5, up to 0.4 ns later
# than estimated. The fitted values are set for the slow corner, and
# scaled by 0.88/1.12 for the fast one, as sign-off scales extraction.
foreach {corner scale} {slow 1.0 fast 0.7857} {
    set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.815e-4 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {1.919e-4 * $scale}]
}
balance_clock_tree
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one. The hold margin
# of 0.05 ns covers the change from placement to routed parasitics.
estimate_parasitics -placement
# Setup repair leaves out BufferMove, which strung up to 40 sg13g2_buf_1 on
# one lane path after the tree (run P9, -1.50 ns). Long wires are buffered
# by repair_design, and load splitting stays in.
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold  -hold_margin  0.05
join_fences

detailed_placement
check_placement -verbose
global_connect

save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set report $flow_dir/reports/cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Late arrival at each flop, SRAM and clock gate clock pin
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set time [expr {[$path arrival] * 1e9}]
    if {[get_property [$pin instance] ref_name] eq $sram_master} {
        dict lappend arrivals sram $time
    }
    dict lappend arrivals [sta::get_name [lindex [get_property $pin clocks] 0]] $time
}
set clock_gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
foreach pin [get_pins -of_objects $clock_gate_cells -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    dict lappend arrivals gate [expr {[$path arrival] * 1e9}]
}

# Dummy loads that balance the leaves drive nothing and are counted apart
set clock_buffers 0
set dummy_loads   0
set clock_gates   0
set clock_fanout  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
        incr clock_gates
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set input [get_pins -quiet [$inst getName]/A]
        if {![llength $input] || ![sta::is_clock $input]} continue
        set output [[$inst getMaster] findMTerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        set net [[$inst getITerm $output] getNet]
        if {$net eq "NULL" || [$net getITermCount] < 2} {
            incr dummy_loads
        } else {
            incr clock_buffers
            set clock_fanout [expr {max($clock_fanout, [$net getITermCount] + [$net getBTermCount] - 1)}]
        }
    }
}

# Skew is the spread of the sink arrivals. report_clock_skew in the timing
# report also counts the clock gates' enable checks, so it reads higher.
set summary [open $flow_dir/reports/cts.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
foreach clock {clk pclk} {
    set times [dict get $arrivals $clock]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary [format "%-24s %10d" "$clock sinks" [llength $times]]
    puts $summary [format "%-24s %10.3f ns" "$clock insertion min" $low]
    puts $summary [format "%-24s %10.3f ns" "$clock insertion mean" $mean]
    puts $summary [format "%-24s %10.3f ns" "$clock insertion max" $high]
    puts $summary [format "%-24s %10.3f ns" "$clock skew" [expr {$high - $low}]]
}
foreach {kind label} {sram "SRAM clock pins" gate "clock gate inputs"} {
    set times [dict get $arrivals $kind]
    puts $summary [format "%-24s %10.3f ns" "$label min" [tcl::mathfunc::min {*}$times]]
    puts $summary [format "%-24s %10.3f ns" "$label max" [tcl::mathfunc::max {*}$times]]
}
puts $summary [format "%-24s %10d" "clock buffers" $clock_buffers]
puts $summary [format "%-24s %10d" "clock dummy loads" $dummy_loads]
puts $summary [format "%-24s %10d" "clock buffer max fanout" $clock_fanout]
puts $summary [format "%-24s %10d" "clock gates" $clock_gates]
close $summary
puts [exec cat $flow_dir/reports/cts.rpt]
