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

# The bank channels are exclusive fences. Leaf, delay and hold buffers that
# land in one serve the read registers there and join its group, because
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
        if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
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
# Trunk buffers go every 300 um, near the repeater optimum
# sqrt(2 Rb Cin / (r c)) = 320 um for sg13g2_buf_8 (0.55 kOhm slow, 8 fF)
# on Metal4 and Metal5 (0.66 Ohm/um, 0.13 fF/um).
# Leaves take at most eight sinks because the kit's fanout limit of 8 holds
# on clock nets too. The tree gets no non-default rule, since repair_timing
# on such a tree stops with ODB-0445 and global routing with GRT-0183.
clock_tree_synthesis \
    -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf                     sg13g2_buf_16 \
    -distance_between_buffers     300 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -repair_clock_nets \
    -apply_ndr                    none

# Below 300 um a small gated tree gets no branch buffers, so its root buffer
# drove up to 32 leaf buffers. Each eight of them, in order of x, get a
# sg13g2_buf_8 of their own at their centre, which keeps every clock net
# within the fanout limit at the cost of one level on those trees. The
# buffers are made in odb, because insert_buffer crashed on these nets.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getITermCount] <= 9} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    if {![sta::is_clock [get_pins [$inst getName]/A]]} continue

    set loads {}
    foreach pin [$net getITerms] {
        if {$pin eq $driver} continue
        lassign [$pin getAvgXY] found x y
        lappend loads [list $x $y $pin]
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        incr split
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_fanout_$split]
        set branch [odb::dbNet_create $block clknet_fanout_$split]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $branch
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "clock net [$net getName]: [llength $loads] loads split into groups of eight"
}

# The tree builder hangs a few registers straight on branch nets, up to
# 640 um from their buffer. A read register in the hypothesis channel so
# clocked saw 302 ps of clock slew at the typical corner, against 150 ps
# (run P15). Each register over 150 um from its buffer moves to the nearest
# leaf net of the same tree with room under the fanout limit of 8.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found xa ya
    lassign [$b getAvgXY] found xb yb
    return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double([$::block getDbUnitsPerMicron])}]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set leaf 1
    foreach pin [$net getITerms] {
        if {$pin ne $driver && [[$pin getInst] findITerm X] ne "NULL"
            && [[[$pin getInst] findITerm X] getNet] ne "NULL"} {
            set leaf 0
            break
        }
    }
    if {$leaf} { dict lappend leaves [tree_root $net] $net }
}

set rehung 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach pin [$net getITerms] {
        if {$pin eq $driver || ![regexp {^sg13g2_sdf} [[[$pin getInst] getMaster] getName]]} continue
        set distance [pin_distance $pin $driver]
        if {$distance <= 150} continue
        set root [tree_root $net]
        if {![dict exists $leaves $root]} continue
        set best ""
        foreach leaf [dict get $leaves $root] {
            if {$leaf eq $net || [$leaf getITermCount] > 8} continue
            set gap [pin_distance $pin [$leaf getFirstOutput]]
            if {$gap < $distance} {
                set best $leaf
                set distance $gap
            }
        }
        if {$best eq ""} continue
        $pin disconnect
        $pin connect $best
        incr rehung
    }
}
puts "clock sinks moved to a nearer leaf: $rehung"

# The tree's root stands near the sinks' centre, so the port's driving cell
# (sg13g2_buf_4) drove 0.27 pF of wire to it, 0.37 to 0.41 ns of every
# insertion delay (run P10, extracted). A sg13g2_buf_16 beside the pin now
# drives that wire.
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set entry      [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_entry_buffer]
set entry_net  [odb::dbNet_create $block clk_entry]
$entry_net setSigType CLOCK
foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $entry_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm X] connect $entry_net
set pin_box [$clock_port getBBox]
set core    [$block getCoreArea]
$entry setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
$entry setPlacementStatus PLACED

join_fences

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc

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
