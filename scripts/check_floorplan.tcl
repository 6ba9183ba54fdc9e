# ============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets of the placed block
# ============================================================================
# Usage: FLOORPLAN_ODB=... PLACED_ODB=... openroad -exit scripts/check_floorplan.tcl

set failures 0

proc result {passed label detail} {
    if {$passed} {
        puts [format "PASS  %-34s %s" $label $detail]
    } else {
        puts [format "FAIL  %-34s %s" $label $detail]
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

foreach name {FLOORPLAN_ODB PLACED_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or not readable"
        exit 1
    }
}

set bank_order   {reference spectrum data_a0 data_a1 data_b0 data_b1 capture hypothesis}
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
result [expr {abs($utilization - 53.0) <= 1.0}] "utilization at floorplan" [format "%.2f %% (53 +- 1)" $utilization]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 1.2) <= 0.006}] "die aspect" [format "%.2f x %.2f um, %.4f (1.2 landscape)" [microns [$die dx]] [microns [$die dy]] $aspect]

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set spread [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
result [expr {$spread <= round(0.48 * $dbu)}] "uniform margin" \
    "west south east north [lmap margin $margins {format %.2f [microns $margin]}] um"

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------
array unset bank
set other_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_bank_(\w+)[./]u_sram$} [$inst getName] -> name]} {
        set bank($name) $inst
    } else {
        lappend other_macros [$inst getName]
    }
}
set found [lsort [array names bank]]
result [expr {$found eq [lsort $bank_order] && ![llength $other_macros]}] "eight banks" "$found $other_macros"

if {$found eq [lsort $bank_order]} {
    set index 0
    set west_ok 1
    set orient_ok 1
    set orients {}
    foreach name $bank_order {
        set box [$bank($name) getBBox]
        if {[$box xMin] != [$core xMin]} { set west_ok 0 }
        set wanted [expr {$index % 2 ? "MX" : "R0"}]
        lappend orients "$name [$bank($name) getOrient]"
        if {[$bank($name) getOrient] ne $wanted} { set orient_ok 0 }
        incr index
    }
    result $west_ok "column on the west core edge" [format "x = %.2f um" [microns [$core xMin]]]
    result $orient_ok "orientation R0 over MX" [join $orients ", "]

    set channels {}
    set gaps {}
    set order_ok 1
    foreach {upper lower} $bank_order {
        set upper_box [$bank($upper) getBBox]
        set lower_box [$bank($lower) getBBox]
        lappend channels [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
        if {[info exists previous]} {
            lappend gaps [microns [expr {[$previous yMin] - [$upper_box yMax]}]]
        }
        set previous $lower_box
    }
    unset previous
    set top_gap    [microns [expr {[$core yMax] - [[$bank(reference) getBBox] yMax]}]]
    set bottom_gap [microns [expr {[[$bank(hypothesis) getBBox] yMin] - [$core yMin]}]]
    set channel_spread [expr {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels]}]
    result [expr {[tcl::mathfunc::min {*}$gaps] >= 2.0}] "back-to-back gaps >= 2 um" [lmap gap $gaps {format %.3f $gap}]
    result [expr {[tcl::mathfunc::min {*}$channels] > 0 && $channel_spread <= 0.05 && $top_gap <= 0.05 && $bottom_gap <= 0.05}] \
        "channels share the column" "[lmap channel $channels {format %.2f $channel}] um, ends [format %.2f/%.2f $top_gap $bottom_gap]"

    # Keep-outs: nothing between back-to-back macros or against a macro
    set intruders {}
    set column_right [[$bank(reference) getBBox] xMax]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach name $bank_order {
            set macro_box [$bank($name) getBBox]
            if {[$box xMin] < [$macro_box xMax] + 2 * $dbu && [$box xMax] > [$macro_box xMin]
                && [$box yMin] < [$macro_box yMax] + 2 * $dbu && [$box yMax] > [$macro_box yMin] - 2 * $dbu} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    result [expr {![llength $intruders]}] "2 um keep-out around macros" "[llength $intruders] cells [lrange $intruders 0 4]"

    # Channels: only the fenced read registers, ties and their repeaters, each
    # bank's read registers in its own pair's channel
    set fences {}
    foreach {upper lower} $bank_order {
        set region [$block findRegion channel_$upper]
        if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE" || [llength [$region getBoundaries]] != 1} {
            result 0 "channel fence $upper" "no exclusive region channel_$upper of one box"
            continue
        }
        lappend fences $region [lindex [$region getBoundaries] 0]
        set channel_of($upper) $region
        set channel_of($lower) $region
    }
    if {[llength $fences] == 8} {
        set members 0
        set strangers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set inside NULL
            foreach {region fence} $fences {
                if {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin]
                    && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]} { set inside $region }
            }
            set group [$inst getGroup]
            set own [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
            if {$own ne "NULL" && $own eq $inside} {
                incr members
            } elseif {$own ne "NULL" || $inside ne "NULL"} {
                lappend strangers [$inst getName]
            }
        }
        result [expr {$members > 0 && ![llength $strangers]}] \
            "channel fences" [format "%d fenced cells, %d others %s" $members [llength $strangers] [lrange $strangers 0 3]]

        set misplaced {}
        set registers 0
        foreach name $bank_order {
            foreach pin [$bank($name) getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                foreach other [[$pin getNet] getITerms] {
                    if {[[$other getMTerm] getName] ne "D"} continue
                    incr registers
                    set group [[$other getInst] getGroup]
                    if {$group eq "NULL" || [$group getRegion] ne $channel_of($name)} {
                        lappend misplaced [[$other getInst] getName]
                    }
                }
            }
        }
        result [expr {$registers == 512 && ![llength $misplaced]}] \
            "read registers in own channel" [format "%d registers, %d elsewhere %s" $registers [llength $misplaced] [lrange $misplaced 0 3]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}

set sides {
    west  {s_axis_.*}
    east  {report_.*}
    north {pclk|presetn|apb_.*}
    south {clk|rst_n|irq|scan_.*|test_mode|bist_.*}
}
set misplaced {}
set unknown {}
set over_column {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side pattern} $sides {
        if {[regexp "^($pattern)(\\\[\\d+\\\])?$" $name]} { set wanted $side }
    }
    if {$wanted eq ""} {
        lappend unknown $name
        continue
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} { lappend misplaced "$name:$side" }
    if {$side in {north south} && [info exists column_right]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box xMin] < $column_right} { lappend over_column $name }
    }
}
result [expr {![llength $misplaced] && ![llength $unknown]}] "pin sides" "misplaced [lrange $misplaced 0 5], unknown [lrange $unknown 0 5]"
result [expr {![llength $over_column]}] "north and south pins east of column" [lrange $over_column 0 5]

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {[info exists column_right]} {
    set logic_centre [expr {([microns $column_right] + [microns [[$block getCoreArea] xMax]]) / 2}]
    set clock_offset [expr {$clock_x - $logic_centre}]
    result [expr {[pin_side [$block findBTerm clk]] eq "south" && abs($clock_offset) <= 10}] \
        "clk below the logic region's centre" [format "x = %.2f um, %.2f um from the centre" $clock_x $clock_offset]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $metal5} { lappend high_pins [$bterm getName] }
        }
    }
}
result [expr {![llength $high_pins]}] "signal pins on Metal1 to Metal5" [lrange $high_pins 0 5]

set max_layer [$block getMaxRoutingLayer]
if {$max_layer <= 0} {
    result 0 "signal routing Metal1 to Metal5" "the database holds no routing layer setting"
} else {
    result [expr {$max_layer <= $metal5}] "signal routing Metal1 to Metal5" \
        "layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer $max_layer] getName]"
}

set topmetal2 {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"TopMetal2" in $layers} { lappend topmetal2 "[$net getName] supply" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend topmetal2 "[$bterm getName] pin" }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} { lappend topmetal2 obstruction }
}
result [expr {![llength $topmetal2]}] "no TopMetal2" [lrange [lsort -unique $topmetal2] 0 5]

set supply_pins {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    lappend supply_pins "$net [lsort -unique $layers]"
}
result [expr {$supply_pins eq {{VDD TopMetal1} {VSS TopMetal1}}}] "supply pins on TopMetal1" [join $supply_pins ", "]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend plain_flops [$inst getName]
    } else {
        lappend scan_flops $inst
    }
}
result [expr {[llength $scan_flops] && ![llength $plain_flops]}] "every flop a scan flop" \
    "[llength $scan_flops] scan, [llength $plain_flops] plain [lrange $plain_flops 0 3]"

# A chain runs from scan_in[i] through SCD and Q to scan_out[i]. Until the
# chains are stitched every SCD is open, which is the state before global
# placement has finished. Once hold and repair buffers sit on the Q nets, the
# first buffer of a net can lead into functional logic, so each buffer
# branch is searched for the next SCD or scan_out.
proc next_in_chain {net {depth 0}} {
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} { return [list flop [$pin getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $net] }
    }
    if {$depth >= 16} { return "" }
    foreach pin [$net getITerms] {
        set name [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $name]} {
            set output [[[$pin getInst] findITerm X] getNet]
            if {$output eq "NULL"} continue
            set found [next_in_chain $output [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
    puts [format "NOTE  %-34s %s" "scan chains" "not stitched yet, every SCD is open"]
} else {
    set chains {}
    set visited 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next [next_in_chain $net]
            if {$next eq ""} break
            lassign $next kind object
            if {$kind eq "port"} {
                set net $object
                break
            }
            incr length
            set net [[$object findITerm Q] getNet]
        }
        set ends 0
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { set ends 1 }
            }
        }
        lappend chains "$chain:$length[expr {$ends ? "" : "(open)"}]"
        incr visited $length
    }
    result [expr {$visited == [llength $scan_flops] && ![string match *open* $chains]}] "eight scan chains" \
        "[join $chains " "], [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Every chain is traced in the stitched database from scan_in[i] through SCD
# and Q to scan_out[i]. A Q net can also feed functional buffers, so a buffer
# is followed only when the scan path goes on through it.
proc scan_clock {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} { return undriven }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "$master output"
        }
    }
    return unclocked
}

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
    if {[llength $found] > 1} { return [list fork $net] }
    return [lindex $found 0]
}

if {![info exists ::env(STITCHED_ODB)] || ![file readable $::env(STITCHED_ODB)]} {
    result 0 "scan chains" "STITCHED_ODB is not set or not readable"
} else {
    set stitched_db [odb::dbDatabase_create]
    odb::read_db $stitched_db $::env(STITCHED_ODB)
    set stitched [[$stitched_db getChip] getBlock]
    set stitched_die [$stitched getDieArea]

    # Scan flops and plain flops
    set stitched_flops {}
    set unscanned {}
    foreach inst [$stitched getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
        if {[$inst findITerm SCD] eq "NULL"} {
            lappend unscanned [$inst getName]
        } else {
            lappend stitched_flops $inst
        }
    }

    # Synchronizer first stages, by name and by Q driving the second stage's D
    array unset sync_parts
    foreach inst $stitched_flops {
        if {[regexp {^(.*[./])(stage|q|released)(\$.*)?$} [$inst getName] -> prefix leaf]} {
            lappend sync_parts($prefix) $leaf $inst
        }
    }
    array unset first_stage
    set lone_stages {}
    foreach prefix [array names sync_parts] {
        if {![dict exists $sync_parts($prefix) stage]} continue
        set first [dict get $sync_parts($prefix) stage]
        set partners [dict values [dict remove $sync_parts($prefix) stage]]
        if {[llength $partners] == 1 && [[$first findITerm Q] getNet] eq [[[lindex $partners 0] findITerm D] getNet]} {
            set first_stage($first) [lindex $partners 0]
        } else {
            lappend lone_stages [$first getName]
        }
    }

    # Trace each chain
    set lengths {}
    set open_chains {}
    set mixed {}
    set bad_ends {}
    array unset chain_of
    set repeated {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set bterm [$stitched findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set members {}
        set ends 0
        while {$net ne "NULL" && [llength $members] <= [llength $stitched_flops]} {
            lassign [scan_successor $net $chain 0] kind object
            if {$kind eq "port"} {
                set ends 1
                break
            }
            if {$kind ne "flop"} break
            lappend members $object
            set net [[$object findITerm Q] getNet]
        }
        lappend lengths [llength $members]
        if {!$ends || ![llength $members]} { lappend open_chains $chain }
        set wanted [expr {$chain < 7 ? "clk" : "pclk"}]
        set clocks [lsort -unique [lmap inst $members {scan_clock [$inst findITerm CLK]}]]
        if {[llength $members] && $clocks ne $wanted} { lappend mixed "$chain:[join $clocks /]" }
        if {[llength $members] && [info exists first_stage([lindex $members end])]} { lappend bad_ends $chain }
        foreach inst $members {
            if {[info exists chain_of($inst)]} { lappend repeated [$inst getName] }
            set chain_of($inst) $chain
        }
    }
    set off_chain 0
    foreach inst $stitched_flops {
        if {![info exists chain_of($inst)]} { incr off_chain }
    }

    # First stages feeding anything but their second stage
    set shared_stages {}
    foreach first [array names first_stage] {
        foreach pin [[[$first findITerm Q] getNet] getITerms] {
            if {[$pin isInputSignal] && [$pin getInst] ne $first_stage($first)} {
                lappend shared_stages [$first getName]
                break
            }
        }
    }

    set clk_lengths [lrange $lengths 0 6]
    set clk_spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]

    # Scan pins on the south edge
    set off_south {}
    foreach prefix {scan_in scan_out} {
        for {set chain 0} {$chain < 8} {incr chain} {
            set bterm [$stitched findBTerm "$prefix\[$chain\]"]
            set south 0
            if {$bterm ne "NULL"} {
                foreach pin [$bterm getBPins] {
                    foreach box [$pin getBoxes] {
                        if {[$box yMin] <= [$stitched_die yMin]} { set south 1 }
                    }
                }
            }
            if {!$south} { lappend off_south "$prefix\[$chain\]" }
        }
    }

    result [expr {![llength $open_chains]}] "eight chains to scan_out" "lengths $lengths, open [lrange $open_chains 0 7]"
    result [expr {![llength $mixed] && ![llength $open_chains]}] "chains 0-6 on clk, 7 on pclk" "off [lrange $mixed 0 3]"
    result [expr {$clk_spread <= 1 && [tcl::mathfunc::min {*}$clk_lengths] > 0}] "clk chains within one flop" "[tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops"
    result [expr {[llength $stitched_flops] && !$off_chain && ![llength $repeated] && ![llength $unscanned]}] "every scan flop on a chain" \
        "[llength $stitched_flops] scan flops, $off_chain off, [llength $repeated] twice, [llength $unscanned] plain"
    result [expr {[array size first_stage] && ![llength $lone_stages] && ![llength $bad_ends] && ![llength $shared_stages]}] \
        "synchronizer first stages" \
        "[array size first_stage] found, chains ending on one [lrange $bad_ends 0 3], feeding more than stage 2 [llength $shared_stages], unpaired [lrange $lone_stages 0 2]"
    result [expr {![llength $off_south]}] "scan pins on the south edge" [lrange $off_south 0 5]
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
