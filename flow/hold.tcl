# ============================================================================
# hold.tcl  Hold repair after the antenna diodes
# ============================================================================

# The ECO rounds repair before the antenna diodes. In P19 the antenna stage
# put four diodes on the leaf clock net of the capture and data_a1 banks and
# routed it again (243 to 285 fF), so the clock slew at the capture bank's
# A_CLK went from 0.20 to 0.38 ns at the fast corner and the bank's hold
# requirement from 0.41 to 0.55 ns. The neighbours that the stage routed
# again moved 29 fF of coupling off the clock trunk, which launched the
# address 0.04 ns earlier. Hold read +0.081 ns on that path after the ECO
# and -0.152 ns at sign-off. This stage repairs on the antenna stage's
# own extraction and routes only what it changes.
source flow/setup.tcl
source flow/regions.tcl
source flow/closure.tcl
add_typical_corner
open_stage 5_4_antenna
typical_wire_rc
set ::clock_tree_built 1
set block [ord::get_db_block]

# The flow's signal wire models carry the factor of 1.46 that the long
# routed nets showed over the placement estimate (run P10). Repair
# estimates every net that it examines again, and on the short nets of hold
# paths that factor read 1.7 times the extracted capacitance: a BIST mask
# copy's output looked 0.06 ns better for hold than extracted and kept its
# miss (P19). Hold repair estimates without the factor, where short nets
# extracted at 1.05 times the estimate (run P10).
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 1.938E-04
set_wire_rc -corner typ  -signal -resistance 2.07259E-03 -capacitance 1.731E-04
set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 1.523E-04

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set drc_report     $flow_dir/reports/5_5_hold_drc.rpt
set antenna_report $flow_dir/reports/5_5_hold_antenna.rpt
set router_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# ----------------------------------------------------------------------------
# Parasitics of the antenna stage
# ----------------------------------------------------------------------------
set spef $flow_dir/5_5_hold.spef
extract_stage 5_4_antenna $spef
read_timing $spef

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The ECO rounds route every signal net again, and each new route undid a
# balance made before it (0.306 to 0.487 ns in run P23). The antenna stage
# is the last to route clock nets, so the tree is levelled here, on its
# extraction, and only the resized buffers' nets are routed again below.

# Cells as routed, so that every cell that a round's balance or repair
# changes has its nets routed again
proc cell_changed {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::old_cells $name] || [dict get $::old_cells $name]
                  ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

# Hold slack by endpoint, to compare the repair's estimates with the
# extraction after the new routes
proc hold_slacks {corner} {
    set slacks [dict create]
    foreach end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                     -endpoint_path_count 1 -slack_max 0.3] {
        dict set slacks [get_full_name [$end pin]] [expr {1e9 * [$end slack]}]
    }
    return $slacks
}

proc overlaps_grown {inst} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach other $::grown {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# A round repairs setup, balances the tree, repairs hold and the electrical
# misses, and routes what it changed; the next round starts from that
# round's extraction. The new routes of the first round's 90 nets took
# setup from +0.064 to -0.086 ns on the lane's product adders, whose launch
# and capture leaves the balance had moved, and the skew from 0.346 to
# 0.372 ns (trial after P51). Rounds stop once setup and hold are met and
# the skew is within 0.34 ns, or after the third.
source flow/clock_balance.tcl
set summary [open $flow_dir/reports/5_5_hold.rpt w]
for {set round 1} {$round <= 3} {incr round} {
    set old_cells [dict create]
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    # Setup is repaired first, by sizing alone, because the
    # lane's product adders are the block's deepest logic and two repair rounds
    # left them at -0.857 ns in run P43. The balance then keeps what setup
    # there is: it refuses a step that takes setup below 0.15 ns, or below the
    # setup that it starts from where that is less. With setup at -0.434 ns
    # before this repair, a fixed floor of 0.15 ns refused every step and left
    # the skew at 0.654 ns (run P49).
    global_route -start_incremental
    lift_regions
    #
    # Setup repair estimates the nets of the cells that it resizes with the
    # flow's signal wire models, which carry the factor of 1.46 of long
    # routed nets, and hold repair with the lower ones below. Estimated with
    # the lower ones, a lane product path repaired to +0.05 ns read
    # -0.04 ns once its resized cells were routed, about 0.01 ns more at
    # each of nine cells (second round of the trial after P51).
    set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 2.834E-04
    set_wire_rc -corner typ  -signal -resistance 2.07259E-03 -capacitance 2.530E-04
    set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 2.226E-04
    # Sizing alone, with a margin of 0.1 ns: pin swaps on three cells of a
    # lane product path gained 0.137 ns on the estimate and gave it back
    # once the swapped nets were routed again (trial after P51, second
    # round, -0.086 to +0.051 and back to -0.040 ns). With the sequence
    # alone, the repair's last phase still swapped pins on five cells.
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup" -skip_pin_swap

    lassign [balance_clock_tree] skew_extracted skew_balanced balanced_buffers
    set skewed_leaves [skew_for_setup 12 0.05]

    puts $summary "round $round"
    puts $summary [format "%-24s %10.3f ns" "clk skew before balance" $skew_extracted]
    puts $summary [format "%-24s %10.3f ns" "clk skew balanced" $skew_balanced]
    puts $summary [format "%-24s %10d" "clock buffers resized" $balanced_buffers]
    puts $summary [format "%-24s %10d" "leaves sized for setup" $skewed_leaves]
    corner_figures $summary before
    if {$round == 1} { set setup_before [sta::worst_slack -max -corner slow] }
    report_corner_paths $flow_dir/reports/5_5_hold_timing_before_$round.rpt

    # ----------------------------------------------------------------------------
    # Repair
    # ----------------------------------------------------------------------------


    # Hold repair keeps setup. Only the new buffers are legalized, so that no
    # routed cell moves.
    # The margin covers what the new routes and diodes take back afterwards:
    # 0.013 ns at most at the fast corner on endpoints that repair left alone
    # (P19's database).
    set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 1.938E-04
    set_wire_rc -corner typ  -signal -resistance 2.07259E-03 -capacitance 1.731E-04
    set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 1.523E-04
    repair_timing -hold -hold_margin 0.03

    clear_column

    # The antenna stage's diodes and new routes can take an SRAM input past the
    # macro's 0.5952 ns slew limit after the ECO has repaired it. The spectrum
    # bank's A_DIN[45] read 0.593 ns after the second ECO round and 0.598 ns at
    # sign-off (run P22). The driver of an SRAM input above 90% of the limit
    # steps up one size here, and it is legalized and routed with the hold
    # buffers. Registers keep their size, because the larger flops are not used.
    set upsized 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew < 0.9 * 0.5952} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                set cell [[sta::sta_to_db_pin $driver] getInst]
                if {[cell_changed $cell] || [[$cell getMaster] isSequential]} continue
                if {![regexp {^(.*_)(\d+)$} [[$cell getMaster] getName] -> family drive]} continue
                for {set larger [expr {$drive + 1}]} {$larger <= 16} {incr larger} {
                    set master [[ord::get_db] findMaster $family$larger]
                    if {$master ne "NULL"} {
                        puts [format "SRAM input %s at %.3f ns: %s to %s" [get_full_name $pin] $slew [$cell getName] [$master getName]]
                        $cell swapMaster $master
                        incr upsized
                        break
                    }
                }
            }
        }
    }
    puts "drivers of SRAM inputs sized up: $upsized"

    # The ECO rounds repair slew and capacitance and then route every signal
    # net again, and each new route left a register output of a data bank over
    # the 300 fF limit: u_bank_data_b1.read_data[50] at 0.38 pF before the
    # second round, u_bank_data_b0.read_data[50] at 0.36 pF after it, and one
    # gate output at 0.32 pF (run P49). This stage routes only what it
    # changes, so the driver of each slew or capacitance miss on this
    # extraction steps up one size here, registers included, and keeps its
    # route.
    set electrical_report $flow_dir/reports/5_5_hold_electrical_before.rpt
    report_check_types -max_slew -max_capacitance -violators > $electrical_report
    set file [open $electrical_report]
    set electrical_text [read $file]
    close $file
    set electrical_drivers {}
    foreach line [split $electrical_text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell_name pin_name]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
        if {$inst eq "NULL"} { error "electrical report names $cell_name, which the block does not have" }
        set net [[$inst findITerm $pin_name] getNet]
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { lappend electrical_drivers [[$pin getInst] getName] }
        }
    }
    # Drivers are taken in the order of their names, so that the stage does
    # not depend on where the database objects lie in memory.
    set electrical_upsized 0
    foreach cell_name [lsort -unique $electrical_drivers] {
        set cell [$block findInst $cell_name]
        if {[[$cell getMaster] isBlock] || [string match clock_* [$cell getName]]} continue
        if {![regexp {^(.*_)(\d+)$} [[$cell getMaster] getName] -> family drive]} continue
        for {set larger [expr {$drive + 1}]} {$larger <= 16} {incr larger} {
            set master [[ord::get_db] findMaster $family$larger]
            # sg13g2_dfrbp_2 is the one larger size that setup_design bars
            if {$master ne "NULL" && [$master getName] ne "sg13g2_dfrbp_2"} {
                puts [format "electrical miss: %s from %s to %s" [$cell getName] [[$cell getMaster] getName] [$master getName]]
                $cell swapMaster $master
                incr electrical_upsized
                break
            }
        }
    }
    puts "drivers of slew and capacitance misses sized up: $electrical_upsized"

    # A cell that a grown cell now overlaps is left free as well, so that
    # legalization can move it: five read registers sized up to sg13g2_sdfrbpq_2
    # overlapped a tie cell or buffer beside them, which stayed locked, and the
    # placement check failed (DPL-0033, trial run after P51).
    set grown {}
    foreach inst [$block getInsts] {
        if {[cell_changed $inst]} {
            set box [$inst getBBox]
            lappend grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst] && ![overlaps_grown $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    restore_regions
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set estimates [dict create fast [hold_slacks fast] typ [hold_slacks typ]]

    # ----------------------------------------------------------------------------
    # Route of the changed nets
    # ----------------------------------------------------------------------------
    set changed_cells 0
    set changed_nets {}
    foreach inst [$block getInsts] {
        if {![cell_changed $inst]} continue
        incr changed_cells
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend changed_nets [$net getName]
        }
    }
    set changed_nets [lsort -unique $changed_nets]
    puts "cells added or changed: $changed_cells, nets routed again: [llength $changed_nets]"
    global_connect
    global_route -end_incremental

    file delete -force $drc_report
    detailed_route {*}$router_options
    set violations [clear_markers $drc_report $router_options]

    # The new routes can break the antenna rule again
    lassign [antenna_rounds 2 $antenna_report $router_options] first_antenna_nets antenna_nets rounds
    if {$rounds} {
        set violations [clear_markers $drc_report $router_options]
    }

    save_stage 5_5_hold

    # ----------------------------------------------------------------------------
    # Report
    # ----------------------------------------------------------------------------
    # Extraction rewrites the wires, so it runs on the saved database in a
    # session of its own, and a further round routes on this one.
    extract_stage 5_5_hold $spef
    read_three_corners $spef
    report_corner_paths $flow_dir/reports/5_5_hold_timing_$round.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_5_hold_electrical.rpt

    corner_figures $summary after
    set times [dict values [balance_arrivals]]
    set skew_after [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $summary [format "%-24s %10.3f ns" "clk skew after route" $skew_after]

    # Loss of hold slack from the repair's estimate to the extraction
    set losses [open $flow_dir/reports/5_5_hold_residual_$round.rpt w]
    foreach corner {fast typ} {
        set extracted [hold_slacks $corner]
        set rows {}
        dict for {pin slack} [dict get $estimates $corner] {
            if {[dict exists $extracted $pin]} {
                lappend rows [list [expr {$slack - [dict get $extracted $pin]}] $pin $slack [dict get $extracted $pin]]
            }
        }
        set rows [lsort -real -decreasing -index 0 $rows]
        set worst [expr {[llength $rows] ? max(0.0, [lindex $rows 0 0]) : 0.0}]
        puts $summary [format "%-24s %10.3f ns" "hold residual ($corner)" $worst]
        foreach row [lrange $rows 0 9] {
            lassign $row loss pin slack final
            puts $losses [format "%-5s %-56s estimate %7.3f  extracted %7.3f  loss %7.3f" $corner $pin $slack $final $loss]
        }
    }
    close $losses
    puts $summary [format "%-24s %10d" "SRAM input drivers up" $upsized]
    puts $summary [format "%-24s %10d" "electrical drivers up" $electrical_upsized]
    puts $summary [format "%-24s %10d" "cells added or changed" $changed_cells]
    puts $summary [format "%-24s %10d" "nets routed again" [llength $changed_nets]]
    puts $summary [format "%-24s %10d" "antenna nets found" $first_antenna_nets]
    puts $summary [format "%-24s %10d" "antenna nets after" $antenna_nets]
    puts $summary [format "%-24s %10d" "diodes" [count_diodes]]
    puts $summary [format "%-24s %10d" "router violations" $violations]
    flush $summary

    set setup_after [sta::worst_slack -max -corner slow]
    set hold_after  [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typ])}]
    puts [format "hold stage round %d: setup %.3f ns, hold %.3f ns, skew %.3f ns" $round $setup_after $hold_after $skew_after]
    if {$setup_after >= 0.0 && $hold_after >= 0.0 && $skew_after <= 0.34} break
}
close $summary
puts [exec cat $flow_dir/reports/5_5_hold.rpt]

if {$antenna_nets} {
    puts "warning: $antenna_nets antenna nets remain, see $antenna_report"
}
if {$violations} {
    puts "warning: $violations router markers remain, see $drc_report"
}

# Setup may end below where the first round found it only while it is met
check_setup_kept [expr {min($setup_before, 0.01)}] $setup_after
