# ============================================================================
# stitch.tcl  Scan chains stitched by placement
# ============================================================================

source flow/setup.tcl
open_stage 3_place
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_clocks {clk clk clk clk clk clk clk pclk}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# The clock of a pin is the port found by walking back through buffers and
# clock gates. An inverter or any other driver stops the walk, because a
# chain must not mix clock edges.
proc clock_root {pin} {
    global clock_cache
    set net [$pin getNet]
    set path {}
    set root unclocked
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_cache($name)]} {
            set root $clock_cache($name)
            break
        }
        lappend path $name
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} {
            set root undriven
            break
        }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set root "$master output"
            break
        }
    }
    foreach name $path { set clock_cache($name) $root }
    return $root
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops, all with an open scan input
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} {
        error "flop [$inst getName] ([$master getName]) has no scan input"
    }
    if {[$scan_input getNet] ne "NULL"} {
        error "[$inst getName]/SCD is already connected, the database is stitched"
    }
    lappend flops $inst
}

array set domain {clk {} pclk {}}
foreach inst $flops {
    set clock [clock_root [$inst findITerm CLK]]
    if {![info exists domain($clock)]} {
        error "flop [$inst getName] is clocked from $clock, not clk or pclk"
    }
    lappend domain($clock) $inst
    set position($inst) [center $inst]
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# rishi_sync holds stage and q, rishi_reset_sync stage and released. A first
# stage is recognized by name and confirmed by its Q driving its own second
# stage's D. It is stitched just ahead of that second stage, so that its Q
# feeds nothing else and no chain ends on it.
# Candidates by leaf name
array set parts {}
foreach inst $flops {
    if {[regexp {^(.*[./])(stage|q|released)(\$.*)?$} [$inst getName] -> prefix leaf]} {
        lappend parts($prefix) $leaf $inst
    }
}

# Pairs confirmed by connection
array set second_stage {}
foreach prefix [array names parts] {
    set members $parts($prefix)
    if {![dict exists $members stage]} continue
    set first [dict get $members stage]
    set partners [dict remove $members stage]
    if {[dict size $partners] != 1} {
        error "synchronizer ${prefix}stage has no single second stage: [dict keys $partners]"
    }
    set second [lindex $partners 1]
    if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
        error "synchronizer ${prefix}stage does not drive [$second getName]/D"
    }
    set second_stage($first) $second
}
if {![array size second_stage]} {
    error "no synchronizer first stage found"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# An item is a flop, or a synchronizer pair that must stay together, at the
# location of its first flop.
proc make_items {instances} {
    global second_stage position
    set seconds {}
    foreach first [array names second_stage] { lappend seconds $second_stage($first) }
    set items {}
    foreach inst $instances {
        if {$inst in $seconds} continue
        set members [list $inst]
        if {[info exists second_stage($inst)]} { lappend members $second_stage($inst) }
        lappend items [list {*}$position($inst) $members]
    }
    return $items
}

# Items are cut by count across the longer side of their spread, so that
# every region gets exactly its share of flops. A pair that would overrun a
# share goes on to the neighbouring region.
proc split_regions {items sizes} {
    if {[llength $sizes] == 1} { return [list $items] }
    set half   [expr {[llength $sizes] / 2}]
    set target [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]

    set low   {}
    set high  {}
    set count 0
    foreach item [lsort -integer -index $axis $items] {
        set members [llength [lindex $item 2]]
        if {$count + $members <= $target} {
            lappend low $item
            incr count $members
        } else {
            lappend high $item
        }
    }
    if {$count != $target} {
        error "scan regions cannot be balanced: $count of $target flops"
    }
    return [concat [split_regions $low [lrange $sizes 0 $half-1]] [split_regions $high [lrange $sizes $half end]]]
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc order_length {order start end} {
    global position
    set length 0
    set previous $start
    foreach inst $order {
        incr length [distance $previous $position($inst)]
        set previous $position($inst)
    }
    return [expr {$length + [distance $previous $end]}]
}

proc expand {items} {
    set order {}
    foreach item $items { lappend order {*}[lindex $item 2] }
    return $order
}

# Stripes of equal width run along one axis, and the path turns at the end
# of each. Every stripe count, orientation and starting corner is tried, and
# the shortest path from the scan_in pin to the scan_out pin is kept.
proc serpentine {items start end} {
    set best {}
    set best_length -1
    set flops [tcl::mathop::+ {*}[lmap item $items {llength [lindex $item 2]}]]
    set most  [expr {max(1, min(48, $flops / 4))}]
    foreach across {0 1} {
        set along [expr {1 - $across}]
        set low   [tcl::mathfunc::min {*}[lmap item $items {lindex $item $across}]]
        set span  [expr {max(1, [tcl::mathfunc::max {*}[lmap item $items {lindex $item $across}]] - $low + 1)}]
        for {set stripes 1} {$stripes <= $most} {incr stripes} {
            foreach {reverse_across reverse_along} {0 0 0 1 1 0 1 1} {
                set keyed {}
                foreach item $items {
                    set stripe [expr {([lindex $item $across] - $low) * $stripes / $span}]
                    if {$reverse_across} { set stripe [expr {$stripes - 1 - $stripe}] }
                    set forward [expr {($stripe % 2) == $reverse_along}]
                    set key [expr {$forward ? [lindex $item $along] : -[lindex $item $along]}]
                    lappend keyed [list $stripe $key $item]
                }
                set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
                set length [order_length [expand $ordered] $start $end]
                if {$best_length < 0 || $length < $best_length} {
                    set best $ordered
                    set best_length $length
                }
            }
        }
    }
    return $best
}

# A windowed 2-opt then undoes the crossings that the stripes leave at their
# turns and across sparse areas. A pair moves as one item and keeps its own
# order.
proc untangle {items start end} {
    set points [list $start {*}[lmap item $items {lrange $item 0 1}] $end]
    set count  [llength $points]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [lindex $points $i]
            set b [lindex $points $i+1]
            set last [expr {min($count - 2, $i + 60)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $points $j]
                set d [lindex $points $j+1]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
                    set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
                    set items  [lreplace $items $i $j-1 {*}[lreverse [lrange $items $i $j-1]]]
                    set b [lindex $points $i+1]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $items
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Shares of the clk flops
set clk_count [llength $domain(clk)]
set clk_sizes {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend clk_sizes [expr {$clk_count / 7 + ($chain < $clk_count % 7)}]
}
set regions [split_regions [make_items $domain(clk)] $clk_sizes]
lappend regions [make_items $domain(pclk)]

# One path for each region
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set start [port_center "scan_in\[$chain\]"]
    set end   [port_center "scan_out\[$chain\]"]
    set items [serpentine [lindex $regions $chain] $start $end]
    lappend chains [expand [untangle $items $start $end]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and its logic, so a
# scan port without one gets a sg13g2_buf_4 beside its pin (10 ports had
# none, run P16). The buffer drives the port's net, or takes it as input.
proc port_buffer {bterm} {
    global block
    incr ::port_buffers
    set name   "scan_port_buffer_$::port_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A port buffer on scan_in is passed, so the first flop hangs on its output.
proc scan_input_net {chain} {
    global block
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    set buffered 0
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} break
        set net $output
        set buffered 1
    }
    if {!$buffered} {
        set buffer [port_buffer $bterm]
        set output [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set net $output
    }
    return $net
}

# The RTL ties scan_out low. The walk goes back from the port through any
# port buffers to the tie cell, which is removed once it drives nothing else.
proc attach_scan_output {chain net} {
    global block removed_ties
    set port [$block findBTerm "scan_out\[$chain\]"]
    set load $port
    set tie_net [$load getNet]
    while {$tie_net ne "NULL"} {
        set driver NULL
        foreach pin [$tie_net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_tie(lo|hi)$} $master]} break
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            error "scan_out\[$chain\] is driven by [$driver getName] ($master)"
        }
        set load [$driver findITerm A]
        set tie_net [$load getNet]
    }
    if {$tie_net ne "NULL"} {
        $load disconnect
        if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] <= 1} {
            foreach pin [$tie_net getITerms] {
                odb::dbInst_destroy [$pin getInst]
                incr removed_ties
            }
            odb::dbNet_destroy $tie_net
        }
    }
    if {$load ne $port} {
        $load connect $net
        return
    }
    set buffer [port_buffer $port]
    set output [odb::dbNet_create $block "scan_out_buffered\[$chain\]"]
    $port connect $output
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
}

# Connect each chain
set removed_ties 0
set created_nets 0
set port_buffers 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [scan_input_net $chain]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[incr created_nets]"]
            $output connect $net
        }
    }
    attach_scan_output $chain $net
}

detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------
# The chains are traced again from the database itself, through SCD and Q,
# and checked against the rules before the stage is saved. A Q net can also
# feed functional buffers, so a buffer is followed only when the scan path
# goes on through it.
proc scan_successor {net chain depth} {
    set found {}
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} { lappend found [list flop [$pin getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm] }
    }
    if {![llength $found] && $depth < 4} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            set next [scan_successor $output $chain [expr {$depth + 1}]]
            if {[llength $next]} { lappend found $next }
        }
    }
    if {[llength $found] > 1} {
        error "chain $chain forks at net [$net getName]"
    }
    return [lindex $found 0]
}

proc trace_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {$net ne "NULL" && [llength $members] <= 100000} {
        lassign [scan_successor $net $chain 0] kind object
        if {$kind eq "port"} { return $members }
        if {$kind ne "flop"} break
        lappend members $object
        set net [[$object findITerm Q] getNet]
    }
    error "chain $chain does not reach scan_out\[$chain\] after [llength $members] flops"
}

# Clock, last flop and repeats of each chain
set traced {}
array unset on_chain
for {set chain 0} {$chain < 8} {incr chain} {
    set members [trace_chain $chain]
    lappend traced $members
    if {$members ne [lindex $chains $chain]} {
        error "chain $chain in the database differs from its planned order"
    }
    set clocks [lsort -unique [lmap inst $members {clock_root [$inst findITerm CLK]}]]
    if {$clocks ne [lindex $chain_clocks $chain]} {
        error "chain $chain runs on clocks $clocks, not [lindex $chain_clocks $chain]"
    }
    if {[info exists second_stage([lindex $members end])]} {
        error "chain $chain ends on synchronizer first stage [[lindex $members end] getName]"
    }
    foreach inst $members {
        if {[info exists on_chain($inst)]} { error "[$inst getName] is on chains $on_chain($inst) and $chain" }
        set on_chain($inst) $chain
    }
}

# Flops left off
set missing {}
foreach inst $flops {
    if {![info exists on_chain($inst)]} { lappend missing [$inst getName] }
}
if {[llength $missing]} {
    error "[llength $missing] flops are on no chain: [lrange $missing 0 4]"
}

# First stages feed their own second stage only
foreach first [array names second_stage] {
    set second $second_stage($first)
    set net [[$first findITerm Q] getNet]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend loads [$pin getInst] }
    }
    if {[llength [$net getBTerms]] || [lsort -unique $loads] ne [list $second]} {
        error "synchronizer [$first getName] feeds more than [$second getName]"
    }
}

# Balance of the clk chains
set clk_lengths [lmap members [lrange $traced 0 6] {llength $members}]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 1} {
    error "clk chains are unbalanced: $clk_lengths"
}

save_stage 3_1_stitch

# Netlist for the scan flush
write_verilog $flow_dir/3_1_stitch.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Chain table and summary
set table [open $flow_dir/reports/scan_chains.txt w]
puts $table [format "# %-5s %8s  %s" chain position instance]
set summary [open $flow_dir/reports/stitch.rpt w]
puts $summary [format "%-6s %-6s %8s %12s  %s" chain clock flops "wire (um)" "first and last flop"]
set total_wire 0.0
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $traced $chain]
    set wire [expr {double([order_length $members [port_center "scan_in\[$chain\]"] [port_center "scan_out\[$chain\]"]]) / $dbu}]
    set total_wire [expr {$total_wire + $wire}]
    puts $summary [format "%-6d %-6s %8d %12.1f  %s" $chain [lindex $chain_clocks $chain] [llength $members] $wire [[lindex $members 0] getName]]
    puts $summary [format "%-6s %-6s %8s %12s  %s" "" "" "" "" [[lindex $members end] getName]]
    set index 0
    foreach inst $members {
        puts $table [format "%-7d %8d  %s" $chain $index [$inst getName]]
        incr index
    }
}
close $table
puts $summary ""
puts $summary [format "%-24s %10d" "scan flops" [llength $flops]]
puts $summary [format "%-24s %10d" "synchronizer pairs" [array size second_stage]]
puts $summary [format "%-24s %10.1f um" "scan wire estimate" $total_wire]
puts $summary [format "%-24s %10d" "tie cells removed" $removed_ties]
puts $summary [format "%-24s %10d" "scan port buffers" $port_buffers]

# Timing after stitching
estimate_parasitics -placement
set unconstrained 0
foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    if {[string match "*unconstrained endpoints*" [lindex $finding 0]]} { incr unconstrained [expr {[llength $finding] - 1}] }
}
puts $summary [format "%-24s %10d" "unconstrained endpoints" $unconstrained]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
close $summary
puts [exec cat $flow_dir/reports/stitch.rpt]
