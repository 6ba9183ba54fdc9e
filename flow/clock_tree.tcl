# ============================================================================
# clock_tree.tcl  Designed clk distribution from entry to leaves
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set clock_cells 0

proc um {value} { return [expr {round($value * $::dbu)}] }

proc clock_buffer {master name x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set master_box [$inst getMaster]
    $inst setLocation [expr {[um $x] - [$master_box getWidth] / 2}] [expr {[um $y] - [$master_box getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr ::clock_cells
    return $output
}

proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Items are {x y payload}. They are cut across the longer side into as few
# groups as the limit allows, each cut in proportion to the groups on either
# side, which keeps groups compact and full. Cut at the median, leaves held
# six sinks on average (run P43), and each leaf buffer draws power whatever
# its load.
proc bisect {items limit} {
    set count [llength $items]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [bisect [lrange $sorted 0 $first-1] $limit] [bisect [lrange $sorted $first end] $limit]]
}

# Two levels under every tap: leaves of up to eight sinks, and mid buffers
# of up to eight leaves.
proc tap_levels {name input sinks} {
    set leaves {}
    foreach group [bisect [lmap pin $sinks {concat [pin_xy $pin] $pin}] 8] {
        lappend leaves [concat [centroid $group] [list [lmap item $group {lindex $item 2}]]]
    }
    set groups [bisect $leaves 8]
    if {[llength $groups] > 8} {
        error "tap $name would drive [llength $groups] mid buffers from [llength $sinks] sinks"
    }
    set mid 0
    foreach group $groups {
        set mid_net [clock_buffer sg13g2_buf_8 ${name}_mid$mid {*}[centroid $group] $input]
        set leaf 0
        foreach item $group {
            set leaf_net [clock_buffer sg13g2_buf_4 ${name}_mid${mid}_leaf$leaf [lindex $item 0] [lindex $item 1] $mid_net]
            foreach pin [lindex $item 2] {
                $pin disconnect
                $pin connect $leaf_net
            }
            incr leaf
        }
        incr mid
    }
}

# ----------------------------------------------------------------------------
# Sinks by net
# ----------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set core       [$block getCoreArea]

set column_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
    }
}
set logic_west  [expr {double($column_right) / $dbu + 2.0}]
set logic_east  [expr {double([$core xMax]) / $dbu}]
set logic_south [expr {double([$core yMin]) / $dbu}]
set logic_north [expr {double([$core yMax]) / $dbu}]
set hub_x       [expr {($logic_west + $logic_east) / 2}]
set hub_y       [expr {($logic_south + $logic_north) / 2}]

# Clock gates on the port net each head a tree of their own. Registers
# east of the column share one more, and the SRAM clock pins and the channel
# read registers form the column branch. The read gates, whose registers
# stand in the pin channels, take the place of leaf buffers there.
proc gate_sinks {gate} {
    set sinks {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT"} { lappend sinks $pin }
    }
    return $sinks
}

set gates         {}
set channel_gates {}
set logic_sinks   {}
set column_sinks  {}
set sram_pins     {}
foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        set west 0
        foreach sink [gate_sinks $inst] {
            if {[lindex [pin_xy $sink] 0] < $logic_west} { incr west }
        }
        if {$west == 0} {
            lappend gates $inst
        } elseif {$west == [llength [gate_sinks $inst]]} {
            lappend channel_gates $inst
        } else {
            error "gate [$inst getName] has $west of [llength [gate_sinks $inst]] registers west of the logic region"
        }
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_pins $pin
    } elseif {[lindex [pin_xy $pin] 0] < $logic_west} {
        lappend column_sinks $pin
    } else {
        lappend logic_sinks $pin
    }
}
puts "clk: [llength $gates] clock gates, [llength $channel_gates] read gates in the channels, [llength $logic_sinks] registers in the logic region, [llength $column_sinks] in the channels, [llength $sram_pins] SRAM clock pins"
if {[llength $sram_pins] != 8} { error "expected eight SRAM clock pins on clk, found [llength $sram_pins]" }

# ----------------------------------------------------------------------------
# Entry and trunk
# ----------------------------------------------------------------------------
# The port's net reaches only the entry buffer. The trunk runs north from
# it to the hub with a buffer every 300 um, the repeater spacing of the
# cts stage.
set port_box [$clock_port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set entry    [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_entry_buffer]
[$entry findITerm A] connect $port_net
set net [odb::dbNet_create $block clk_entry]
$net setSigType CLOCK
[$entry findITerm X] connect $net
$entry setLocation [expr {[um $port_x] - [[$entry getMaster] getWidth] / 2}] [$core yMin]
$entry setPlacementStatus PLACED

set trunk_length [expr {abs($hub_x - $port_x) + ($hub_y - $logic_south)}]
set trunk_steps  [expr {int(ceil($trunk_length / 300.0))}]
for {set step 1} {$step < $trunk_steps} {incr step} {
    set along [expr {$trunk_length * $step / $trunk_steps}]
    set rise  [expr {$hub_y - $logic_south}]
    if {$along <= $rise} {
        set x $port_x
        set y [expr {$logic_south + $along}]
    } else {
        set x [expr {$port_x + ($hub_x > $port_x ? 1 : -1) * ($along - $rise)}]
        set y $hub_y
    }
    set net [clock_buffer sg13g2_buf_16 clock_trunk$step $x $y $net]
}

# Two drivers at the hub, each with up to eight loads, take the clock gates
# and the two ungated branches' level cells.
set roots [concat $gates logic column]
set drivers [expr {int(ceil([llength $roots] / 8.0))}]
for {set index 0} {$index < $drivers} {incr index} {
    set hub_driver($index) [clock_buffer sg13g2_buf_16 clock_hub$index $hub_x [expr {$hub_y + 8.0 * ($index - 0.5)}] $net]
}

# ----------------------------------------------------------------------------
# Gate level
# ----------------------------------------------------------------------------
# Every gate moves to the hub, so each gated tree starts from the same point
# and one level below the hub drivers. The logic region's ungated branch gets
# a buffer at that level instead. The column branch takes none, because its
# read gates stand at the leaf level and take about as long as a leaf buffer
# and the level buffer together.
set index 0
set tree_roots {}
set root_places [dict create]
foreach root $roots {
    set input $hub_driver([expr {$index / 8}])
    set x [expr {$hub_x - 40.0 + 10.0 * ($index % 8)}]
    set y [expr {$hub_y + ($index / 8 % 2 ? 20.0 : -20.0) * (1 + $index / 16)}]
    set key [expr {$root in {column logic} ? $root : [$root getName]}]
    dict set root_places $key [list $x [expr {$y - 3.78}]]
    if {$root eq "column"} {
        lappend tree_roots $root $input
    } elseif {$root eq "logic"} {
        set level_net [clock_buffer sg13g2_buf_2 clock_${root}_level $x $y $input]
        lappend tree_roots $root $level_net
    } else {
        [$root findITerm CLK] disconnect
        [$root findITerm CLK] connect $input
        set master [$root getMaster]
        $root setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
        $root setPlacementStatus PLACED
        lappend tree_roots [$root getName] [[$root findITerm GCLK] getNet]
    }
    incr index
}

# ----------------------------------------------------------------------------
# Logic region trees
# ----------------------------------------------------------------------------
# The logic region east of the column is cut into four quadrants and each
# quadrant into four tap cells. Every tree below a gate, and the ungated
# registers' tree, runs the same H from a root buffer at the hub to the
# quadrant centres and on to the tap cell centres, so each sink sees the
# same wire from the hub to its tap.
set cell_width  [expr {($logic_east - $logic_west) / 4}]
set cell_height [expr {($logic_north - $logic_south) / 4}]

proc tap_cell {x y} {
    set column [expr {min(3, max(0, int(($x - $::logic_west) / $::cell_width)))}]
    set row    [expr {min(3, max(0, int(($y - $::logic_south) / $::cell_height)))}]
    return [list $column $row]
}

set tree 0
foreach {root gated_net} $tree_roots {
    if {$root eq "column"} continue
    if {$root eq "logic"} {
        set sinks $logic_sinks
    } else {
        set sinks {}
        foreach pin [$gated_net getITerms] {
            if {[[$pin getMTerm] getIoType] eq "INPUT"} { lappend sinks $pin }
        }
    }

    set by_cell [dict create]
    foreach pin $sinks {
        dict lappend by_cell [tap_cell {*}[pin_xy $pin]] $pin
    }

    # The root buffer stands one row below its gate or level buffer. In a
    # column south of the hub, the roots of the later trees stood 170 to
    # 190 um from their gates, and the BIST pairs' gates drove that wire
    # with 0.37 ns of slew (run P49) and with 1.02 ns once their roots had
    # grown to sg13g2_buf_16.
    set net [clock_buffer sg13g2_buf_16 clock_tree${tree}_root {*}[dict get $root_places $root] $gated_net]

    # Quadrant and tap buffers, with the tap cells' own two levels below
    set quadrant_nets [dict create]
    foreach cell [lsort [dict keys $by_cell]] {
        lassign $cell column row
        set quadrant [list [expr {$column / 2}] [expr {$row / 2}]]
        if {![dict exists $quadrant_nets $quadrant]} {
            set qx [expr {$logic_west  + (2 * [lindex $quadrant 0] + 1) * $cell_width}]
            set qy [expr {$logic_south + (2 * [lindex $quadrant 1] + 1) * $cell_height}]
            dict set quadrant_nets $quadrant [clock_buffer sg13g2_buf_16 clock_tree${tree}_q[join $quadrant ""] $qx $qy $net]
        }
        set tx [expr {$logic_west  + ($column + 0.5) * $cell_width}]
        set ty [expr {$logic_south + ($row + 0.5) * $cell_height}]

        # A tap reaches 512 sinks through its two levels. With two lanes, a
        # lane's registers crowd one tap cell (639 in the derivative's first
        # tree stage), so such a cell takes a tap for each part of its sinks,
        # a row apart on the same wire from the quadrant.
        set cell_sinks [dict get $by_cell $cell]
        set parts [expr {([llength $cell_sinks] + 511) / 512}]
        set limit [expr {([llength $cell_sinks] + $parts - 1) / $parts}]
        set part 0
        foreach group [bisect [lmap pin $cell_sinks {concat [pin_xy $pin] $pin}] $limit] {
            set name clock_tree${tree}_t$column$row[expr {$parts > 1 ? $part : ""}]
            set tap_net [clock_buffer sg13g2_buf_8 $name $tx [expr {$ty - 3.78 * $part}] [dict get $quadrant_nets $quadrant]]
            tap_levels $name $tap_net [lmap item $group {lindex $item 2}]
            incr part
        }
    }
    puts [format "clock tree %2d %-40s %5d sinks %2d tap cells" $tree $root [llength $sinks] [dict size $by_cell]]
    incr tree
}

# ----------------------------------------------------------------------------
# Column branch
# ----------------------------------------------------------------------------
# A spine just east of the column feeds one tap at the centre of each pin
# channel, which lies beside the SRAM clock pins. The channel's read gates,
# one for each four bits of a bank's register, stand at the leaf level below
# mid buffers. Each SRAM clock pin takes a buffer of its own straight from
# the channel tap, one level above the registers, because the macro's input
# hold times (0.93 ns on A_DIN at the slow corner, 0.36 ns at the fast one)
# exceed a flop's clock-to-output. At the registers' depth, every bank input
# path needed hold buffers, and those on the shared BIST write data put
# 1.4 ns into the accumulate loop (run P19). Level with the read gates' taps,
# the SRAM clock pins were balanced 0.2 ns early at the slow corner but
# arrived with the read registers at the fast one, and hold repair put
# 2.2 ns of delay cells into the loop.
set column_net [dict get $tree_roots column]
set channels {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend channels [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$box yMin] [$box yMax]]
    }
}
set channels [lsort -real -index 1 $channels]
if {[llength $channels] != 4} { error "expected four pin channels, found [llength $channels]" }

set spine_x [expr {$logic_west + 20.0}]
set gated_registers 0
set read_registers  [tcl::mathop::+ 0 {*}[lmap gate $channel_gates {llength [gate_sinks $gate]}]]
set root_net [clock_buffer sg13g2_buf_16 clock_column_root $hub_x [expr {$hub_y + 30.0}] $column_net]
foreach half {south north} pair {{0 1} {2 3}} {
    set ys [lmap channel [lmap index $pair {lindex $channels $index}] {lindex $channel 1}]
    set spine_net [clock_buffer sg13g2_buf_16 clock_column_$half $spine_x [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}] $root_net]
    foreach index $pair {
        lassign [lindex $channels $index] cx cy low high
        foreach pin $column_sinks {
            lassign [$pin getAvgXY] found x y
            if {$y >= $low && $y <= $high} { error "read register [[$pin getInst] getName] stands below no read gate" }
        }
        set srams {}
        foreach pin $sram_pins {
            lassign [$pin getAvgXY] found x y
            if {$y >= $low - 2 * $dbu && $y <= $high + 2 * $dbu} { lappend srams $pin }
        }
        set name clock_channel$index
        set tap_net [clock_buffer sg13g2_buf_16 $name $cx $cy $spine_net]

        # Read gates at the leaf level, each beside its four bits of a read
        # register, under mid buffers of their own. A gate over a byte gave
        # its eight registers about 0.16 ns of slew at the typical corner,
        # over sign-off's 150 ps, and with a leaf buffer below it the
        # registers arrived 0.2 ns after the mean.
        set items {}
        foreach gate $channel_gates {
            set sinks [gate_sinks $gate]
            lassign [centroid [lmap pin $sinks {pin_xy $pin}]] x y
            if {$y * $dbu < $low || $y * $dbu > $high} continue
            if {[llength $sinks] > 4} { error "read gate [$gate getName] drives [llength $sinks] registers" }
            lappend items [list $x $y $gate]
            incr gated_registers [llength $sinks]
        }
        set groups [bisect $items 8]
        if {[llength $groups] + [llength $srams] > 8} { error "channel $index would drive [llength $groups] read mids" }
        set mid 0
        foreach group $groups {
            set mid_net [clock_buffer sg13g2_buf_8 ${name}_read_mid$mid {*}[centroid $group] $tap_net]
            foreach item $group {
                lassign $item x y gate
                [$gate findITerm CLK] disconnect
                [$gate findITerm CLK] connect $mid_net
                set master [$gate getMaster]
                $gate setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
                $gate setPlacementStatus PLACED
            }
            incr mid
        }
        foreach pin $srams {
            set sram_net [clock_buffer sg13g2_buf_8 ${name}_sram[llength [$tap_net getITerms]] {*}[pin_xy $pin] $tap_net]
            $pin disconnect
            $pin connect $sram_net
        }
        puts [format "clock channel %d: %d read gates under %d mids, %d SRAM clock pins" $index [llength $items] $mid [llength $srams]]
    }
}

if {$gated_registers != $read_registers} {
    error "only $gated_registers of the read gates' $read_registers registers found a channel"
}
if {[$port_net getITermCount] != 1} {
    error "[expr {[$port_net getITermCount] - 1}] clock sinks still hang on the port net"
}
puts "clk tree: $clock_cells buffers placed"

# ----------------------------------------------------------------------------
# Balance by buffer size
# ----------------------------------------------------------------------------
# Called once the tree is legalized and globally routed. Level by level
# from the roots down, a buffer whose sinks arrive on average more than
# 20 ps before the aim steps down one size, and one whose sinks arrive that
# much after it steps up, in three passes. The aim is the mean arrival of
# the clk sinks as first built. Aimed at the arrival that 90% of them
# reach, the tree ended 0.25 ns later and its leaves too small: 2.585 ns
# at the latest sink and 234.7 ps of clock slew at six register clock pins
# behind an sg13g2_buf_2 leaf (run P49).
# Roots and quadrant buffers drive nets of 800 to 2,100 um of routed wire.
# Sized down to sg13g2_buf_4, they read 0.64 to 0.68 ns of slew and up to
# 0.31 ns more delay extracted than estimated (run P49), so they keep at
# least sg13g2_buf_8. A step down also stands only while the slew on the
# buffer's own net stays within 0.18 ns at a register clock pin (about
# 0.14 ns at the typical corner, where the limit is 150 ps) and within
# 0.30 ns at a clock cell input; the buffers over it take their step back.
# The SRAM clock buffers aim at 0.2 ns before the
# aim. With no aim they ended 0.23 to 0.34 ns early (run P21), and with the
# registers' own spread that put the skew over 0.35 ns.
set sram_offset 0.2
proc subtree_sinks {inst} {
    set output [$inst findITerm X]
    set sinks {}
    foreach pin [[$output getNet] getITerms] {
        if {$pin eq $output} continue
        set load [$pin getInst]
        if {[string match clock_* [$load getName]] && [$load findITerm X] ne "NULL"} {
            lappend sinks {*}[subtree_sinks $load]
        } elseif {[$load findITerm GCLK] ne "NULL"} {
            foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
                if {[[$gated getMTerm] getIoType] ne "INPUT"} continue
                set next [$gated getInst]
                if {[string match clock_* [$next getName]]} {
                    lappend sinks {*}[subtree_sinks $next]
                } else {
                    lappend sinks $gated
                }
            }
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

# A swapped buffer's nets lose their wire estimates, so every measurement
# estimates the wires again, from the global route.
proc sink_arrivals {} {
    estimate_parasitics -global_routing
    sta::worst_slack -max
    set arrivals [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[sta::get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {[$path arrival] * 1e9}]
    }
    return $arrivals
}

# Worst slew, over the corners, at the inputs on a buffer's own net
proc output_slew {inst} {
    set worst 0.0
    set net [get_nets [[[$inst findITerm X] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc spread {arrivals} {
    set times [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc balance_clock_tree {} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set levels {
        {^clock_tree\d+_root$|^clock_column_root$}
        {^clock_tree\d+_q\d+$|^clock_column_(north|south)$}
        {^clock_tree\d+_t\d+$|^clock_channel\d$}
        {_mid\d+$}
        {_leaf\d+$}
        {_sram\d+$}
    }
    set arrivals [sink_arrivals]
    set times  [dict values $arrivals]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock balance aim %.3f ns over %d sinks" $target [llength $times]]
    for {set pass 1} {$pass <= 3} {incr pass} {
        foreach level $levels {
            set swaps {}
            set down 0
            set up   0
            foreach inst [$::block getInsts] {
                if {![regexp $level [$inst getName]]} continue
                set sinks [subtree_sinks $inst]
                set known [lmap pin $sinks {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
                if {![llength $known]} continue
                set mean  [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
                if {[string match *_sram* [$inst getName]]} {
                    set mean [expr {$mean + $::sram_offset}]
                }
                set master [[$inst getMaster] getName]
                set size  [lsearch $sizes $master]
                set floor [expr {[string match *_leaf* [$inst getName]] ? 1 :
                                 [regexp [lindex $levels 0]|[lindex $levels 1] [$inst getName]] ? 3 : 2}]
                if {$mean < $target - 0.02 && $size > $floor} {
                    $inst swapMaster [$::db findMaster [lindex $sizes $size-1]]
                    lappend swaps $inst $master
                    incr down
                } elseif {$mean > $target + 0.02 && $size < [llength $sizes] - 1} {
                    $inst swapMaster [$::db findMaster [lindex $sizes $size+1]]
                    lappend swaps $inst $master
                    incr up
                }
            }

            # A level's step stands only if it leaves the spread no wider,
            # because the steps work on the arrivals before it, and a third
            # pass widened the spread from 0.494 to 0.740 ns (run P45).
            set before [spread $arrivals]
            set stepped [sink_arrivals]
            set slewed 0
            foreach {inst master} $swaps {
                if {[lsearch $sizes [[$inst getMaster] getName]] > [lsearch $sizes $master]} continue
                if {[output_slew $inst] > [expr {[string match *_leaf* [$inst getName]] ? 0.18 : 0.30}]} {
                    $inst swapMaster [$::db findMaster $master]
                    incr slewed
                }
            }
            if {$slewed} {
                set stepped [sink_arrivals]
            }
            set after [spread $stepped]
            if {$after > $before + 0.005} {
                foreach {inst master} $swaps {
                    $inst swapMaster [$::db findMaster $master]
                }
                set verdict "undone"
                set arrivals [sink_arrivals]
            } else {
                set verdict "kept"
                set arrivals $stepped
            }
            puts [format "clock balance pass %d %-48s spread %.3f to %.3f, %d down (%d back for slew) %d up, %s" $pass $level \
                $before $after $down $slewed $up $verdict]
        }
    }
}
