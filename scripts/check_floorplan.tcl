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

    # Channels: only the fenced read registers, ties and their repeaters
    set region [$block findRegion bank_channels]
    if {$region eq "NULL"} {
        result 0 "channel fence" "no region bank_channels"
    } else {
        set boxes [$region getBoundaries]
        set members 0
        set strangers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set inside 0
            foreach fence $boxes {
                if {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin]
                    && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]} { set inside 1 }
            }
            set group [$inst getGroup]
            if {$group ne "NULL" && [$group getRegion] eq $region} {
                if {$inside} { incr members } else { lappend strangers "[$inst getName](outside)" }
            } elseif {$inside} {
                lappend strangers [$inst getName]
            }
        }
        result [expr {[$region getRegionType] eq "EXCLUSIVE" && [llength $boxes] == 4 && $members > 0 && ![llength $strangers]}] \
            "channel fence" [format "%d fenced cells, %d others %s" $members [llength $strangers] [lrange $strangers 0 3]]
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
    set clock_offset [expr {$clock_x - [microns $column_right]}]
    result [expr {[pin_side [$block findBTerm clk]] eq "south" && $clock_offset > 0 && $clock_offset <= 100}] \
        "clk just east of the column" [format "x = %.2f um, %.2f um east of it" $clock_x $clock_offset]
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
# placement has finished.
proc next_in_chain {net} {
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} { return [list flop [$pin getInst]] }
    }
    foreach pin [$net getITerms] {
        set name [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $name]} {
            return [list buffer [[$pin getInst] findITerm X]]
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
            if {$kind eq "flop"} {
                incr length
                set net [[$object findITerm Q] getNet]
            } else {
                set net [$object getNet]
            }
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

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
