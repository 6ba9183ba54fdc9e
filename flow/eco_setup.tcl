# ============================================================================
# eco_setup.tcl  Setup ECO on the routed block after hold repair
# ============================================================================

# The hold stage repairs setup by sizing alone and leaves a gate that has no
# larger size on a long net as it is. In P59 such gates set the worst paths:
# a sg13g2_nand3_1 took 1.90 ns on a lane 1 butterfly input and a
# sg13g2_a22oi_1 drove 0.08 pF into the squarer. This stage repairs on the
# hold stage's own extraction one move at a time, by sizing, a buffer after
# a weak driver or a repeater halfway to its load, and keeps a move only
# where timing, hold, slew and capacitance allow it. Pins over sign-off's
# slew and capacitance limits are then repaired to 90% of each limit, and
# hold below 0.01 ns is repaired again. Only the changed cells are legalized
# and only their nets routed again. A block that meets setup, the hold
# margin and every sign-off limit passes through unchanged.
#
# The stage runs in two rounds, each in a session of its own (ECO_ROUND = 1
# or 2), and the second round starts from the database and extraction that
# the first saved. The detailed router keeps its design from one route to
# the next in a session. In P75 the first round made 12 nets anew, that is
# destroyed nets that the router had read, and the second route in that
# session stopped with signal 11 in the router's pin access, in the same
# place on 8 and on 7 threads. A new session reads the saved database anew.
source flow/setup.tcl
source flow/regions.tcl
source flow/closure.tcl

if {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) ni {1 2}} {
    error "ECO_ROUND is [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : {unset}}], expected 1 or 2"
}
set round $::env(ECO_ROUND)
set input_stage  [expr {$round == 1 ? "5_5_hold" : "5_6_setup_1"}]
set output_stage [expr {$round == 1 ? "5_6_setup_1" : "5_6_setup"}]

# The first round keeps the stage's input figures for the second, and
# whether the second has anything left to do
set start_file $flow_dir/5_6_setup_start.tcl
if {$round == 2} {
    if {![file exists $start_file] || [file mtime $start_file] < [file mtime $flow_dir/5_6_setup_1.odb]} {
        error "$start_file is missing or older than 5_6_setup_1.odb"
    }
    source $start_file
    foreach name {setup_start tns_start hold_start eco_done} {
        if {![info exists $name]} { error "$start_file does not set $name" }
    }
}

# A database that the first round leaves as the stage's result passes
# through the second unchanged. The copy is dated now, because file copy
# keeps the old date and make would then take the stage as older than its
# stamp.
proc pass_through {from to} {
    file copy -force $::flow_dir/$from.odb $::flow_dir/$to.odb.tmp
    file mtime $::flow_dir/$to.odb.tmp [clock seconds]
    file rename -force $::flow_dir/$to.odb.tmp $::flow_dir/$to.odb
}
if {$round == 2 && $eco_done} {
    set summary [open $flow_dir/reports/5_6_setup.rpt a]
    puts $summary "round 2 not needed, the first round's database passed on unchanged"
    close $summary
    pass_through 5_6_setup_1 5_6_setup
    puts [exec cat $flow_dir/reports/5_6_setup.rpt]
    exit
}

add_typical_corner
open_stage $input_stage
typical_wire_rc
set ::clock_tree_built 1
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set drc_report     $flow_dir/reports/5_6_setup_drc.rpt
set antenna_report $flow_dir/reports/5_6_setup_antenna.rpt
set router_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# ----------------------------------------------------------------------------
# Parasitics of the input database
# ----------------------------------------------------------------------------
# The hold stage, and this stage's first round, extract the database that
# they save, so the last parasitics belong to the database read here.
set input_spef $flow_dir/$input_stage.spef
if {![file exists $input_spef] || [file mtime $input_spef] < [file mtime $flow_dir/$input_stage.odb]} {
    error "$input_spef is missing or older than $input_stage.odb"
}
read_timing $input_spef

proc hold_now {} {
    return [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typ])}]
}

# ----------------------------------------------------------------------------
# Sign-off electrical limits
# ----------------------------------------------------------------------------
# The flow's own limit of 1.5 ns on the design is lifted while the limits
# are read, so that only the Liberty limits and those of the sign-off SDC
# apply, at each of the three corners. Pins are listed by slack, so the
# list must reach past the margin of the largest limit, else the stage
# stops rather than miss a pin.
set electrical_margin 0.9
set electrical_count  5000
set electrical_limit  12

proc limit_entries {text corner} {
    foreach check {slew capacitance} {
        if {![regexp -line [format {^max %s\s*$} $check] $text]} {
            error "report_check_types gave no max $check section at the $corner corner"
        }
    }
    set entries {}
    set pattern {Pin (\S+) [\^v] \(corner (\S+)\)\nmax (slew|capacitance)\s+(\S+)\n(?:slew|capacitance)\s+(\S+)\n-+\n(?:Slack)\s+(\S+)}
    foreach {-> name found check limit value slack} [regexp -all -inline $pattern $text] {
        if {$found ne $corner} { error "report_check_types gave corner $found where $corner was asked" }
        lappend entries [list $check $name $limit $value $slack]
    }
    foreach check {slew capacitance} {
        set listed [lsearch -all -inline -index 0 $entries $check]
        if {![llength $listed]} { error "report_check_types listed no max $check pin at the $corner corner" }
        lassign [lindex $listed end] -> -> limit value slack
        set widest [tcl::mathfunc::max {*}[lmap entry $listed {lindex $entry 2}]]
        if {[llength $listed] >= $::electrical_count && $slack < (1.0 - $::electrical_margin) * $widest} {
            error "the $check list at the $corner corner ends at a slack of $slack, inside the margin"
        }
    }
    return $entries
}

# Pins whose slew or capacitance exceeds the given fraction of its sign-off
# limit, worst ratio first: ratio, check, corner, pin, value, limit
proc signoff_pins {fraction} {
    set report $::flow_dir/reports/5_6_setup_limits.tmp
    set_max_transition 1000 [current_design]
    set pins {}
    foreach corner {slow typ fast} {
        report_check_types -max_slew -max_capacitance -max_count $::electrical_count \
            -verbose -digits 4 -scenes $corner > $report
        set file [open $report]
        set text [read $file]
        close $file
        foreach entry [limit_entries $text $corner] {
            lassign $entry check name limit value
            if {$limit <= 0.0 || $value <= $fraction * $limit} continue
            lappend pins [list [expr {$value / $limit}] $check $corner $name $value $limit]
        }
    }
    set_max_transition 1.5 [current_design]
    file delete $report
    return [lsort -real -decreasing -index 0 $pins]
}

proc write_signoff_pins {file pins} {
    foreach entry $pins {
        lassign $entry ratio check corner name value limit
        puts $file [format "%-12s %-5s %-56s %9.4f %9.4f %6.3f" $check $corner $name $value $limit $ratio]
    }
}

set signoff_start [signoff_pins 1.0]
set signoff_report [open $flow_dir/reports/5_6_setup_signoff_electrical.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $signoff_report "round $round input, over the limit"
write_signoff_pins $signoff_report $signoff_start

# Hold below 0.01 ns is repaired again here. The derivative's hold stage
# ended at +0.0002 ns on the data_b0 bank's A_DIN[14] in P65, where its
# repair margin of 0.03 ns on the estimate was spent by the new routes.
set hold_margin 0.01

# The round's input figures; the stage's are the first round's
set setup_input [sta::worst_slack -max -corner slow]
set tns_input   [sta::total_negative_slack -max -corner slow]
set hold_input  [hold_now]
if {$round == 1} {
    set setup_start $setup_input
    set tns_start   $tns_input
    set hold_start  $hold_input
    report_corner_paths $flow_dir/reports/5_6_setup_timing_before.rpt
}
puts [format "setup ECO round %d input: setup %.3f ns, TNS %.3f ns, hold %.3f ns" \
          $round $setup_input $tns_input $hold_input]

set summary [open $flow_dir/reports/5_6_setup.rpt [expr {$round == 1 ? "w" : "a"}]]
if {$round == 1} {
    puts $summary [format "%-24s %10.3f ns" "setup WNS input (slow)" $setup_start]
    puts $summary [format "%-24s %10.3f ns" "setup TNS input (slow)" $tns_start]
    puts $summary [format "%-24s %10.3f ns" "hold WNS input" $hold_start]
    puts $summary [format "%-24s %10d" "sign-off limits missed" [llength $signoff_start]]
}

# The first round's figures and whether the second has work left
proc write_start {done} {
    set file [open $::start_file.tmp w]
    foreach name {setup_start tns_start hold_start} {
        puts $file [list set $name [set ::$name]]
    }
    puts $file [list set eco_done $done]
    close $file
    file rename -force $::start_file.tmp $::start_file
}

# Met setup, hold margin and limits leave the database as the round found it
if {$setup_input >= 0.0 && $hold_input >= $hold_margin && ![llength $signoff_start]} {
    puts $summary "round $round: setup, hold margin and limits met, database passed on unchanged"
    close $summary
    close $signoff_report
    pass_through $input_stage $output_stage
    if {$round == 1} { write_start 1 }
    puts [exec cat $flow_dir/reports/5_6_setup.rpt]
    exit
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# Endpoints are repaired to a margin of 0.05 ns, which covers what the hold
# stage's rounds lost between a sizing estimate and its new route (0.09 ns
# over nine cells in the trial after P51). Only the four slowest output
# transitions on an endpoint's worst path are tried.
set setup_margin   0.05
set stages_tried   4
set slew_floor     0.25
set buffer_sizes   {sg13g2_buf_4 sg13g2_buf_8}
set least_gain     0.005
set passes         4

proc cell_changed {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::old_cells $name] || [dict get $::old_cells $name]
                  ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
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

# Gate outputs on a path, slowest transition first. A weak driver on a long
# net shows as the output slew, which needs no arrival of its own.
proc path_stages {path_end} {
    set pins [lmap pin [[$path_end path] pins] {sta::sta_to_db_pin $pin}]
    set stages {}
    foreach pin [[$path_end path] pins] db_pin $pins {
        if {[get_property $pin direction] ne "output" || $db_pin eq "NULL"} continue
        set net [$db_pin getNet]
        set load "NULL"
        foreach other $pins {
            if {$other ne "NULL" && $other ne $db_pin && [$other getNet] eq $net} { set load $other }
        }
        if {$load eq "NULL"} continue
        set inst [$db_pin getInst]
        if {[[$inst getMaster] isBlock] || [string match clock_* [$inst getName]]
            || [string match *lgcp* [[$inst getMaster] getName]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $::slew_floor} continue
        lappend stages [list $slew $inst [$db_pin getMTerm] $load]
    }
    return [lsort -real -decreasing -index 0 $stages]
}

proc unrouted_nets {names} {
    set unrouted {}
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
    }
    return $unrouted
}

proc larger_sizes {inst} {
    if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family drive]} { return {} }
    set sizes {}
    for {set larger [expr {$drive + 1}]} {$larger <= 16} {incr larger} {
        set master [[ord::get_db] findMaster $family$larger]
        if {$master ne "NULL" && [$master getName] ni {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}} {
            lappend sizes $master
        }
    }
    return $sizes
}

proc timing_now {endpoint} {
    return [dict create \
        endpoint [expr {[get_property $endpoint slack_max]}] \
        setup    [sta::worst_slack -max -corner slow] \
        tns      [sta::total_negative_slack -max -corner slow] \
        hold     [hold_now]]
}

proc electrical_now {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A move may gain on its endpoint where it costs neither WNS nor TNS and
# takes hold no lower than 0.02 ns or where it stood
proc floors_kept {before after} {
    puts [format "  trial: endpoint %.3f to %.3f, setup %.3f to %.3f, TNS %.3f to %.3f, hold %.3f to %.3f" \
              {*}[concat {*}[lmap key {endpoint setup tns hold} {list [dict get $before $key] [dict get $after $key]}]]]
    set hold_floor [expr {min([dict get $before hold], 0.02)}]
    return [expr {[dict get $after setup] >= [dict get $before setup] - 0.001
                  && [dict get $after tns]   >= [dict get $before tns] - 0.001
                  && [dict get $after hold]  >= $hold_floor}]
}

proc move_allowed {before after} {
    return [expr {[floors_kept $before $after]
                  && [dict get $after endpoint] >= [dict get $before endpoint] + $::least_gain}]
}

# Buffers go in and out through the resizer, so that the nets that they
# split or join get placement estimates. Made with odb calls alone, the
# driver's net kept its extracted wire of 0.063 pF behind a new buffer and
# the buffer's own net had none (a buffer after the squarer's last
# sg13g2_a22oi_1 read 0.08 ns worse where the resizer's estimate gives
# 0.44 ns better, trial on P59's second ECO database).
proc sta_pin {pin} {
    return [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# A repeater for a slew miss stands at its load pin, since a macro's origin
# lies far from its pins. On a macro it steps 4 um off the nearest edge,
# into the channel, so that clear_column leaves it there.
proc pin_site {pin} {
    set dbu [$::block getDbUnitsPerMicron]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        set step [expr {4 * $dbu}]
        set sides [list \
            [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $step}] $y] \
            [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $step}] $y] \
            [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $step}]] \
            [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Sizing swaps the driver. A buffer beside the driver takes every load, a
# repeater halfway to the load on the path takes that load alone, and so
# does a repeater at the load pin.
proc apply_move {inst mterm load kind master} {
    if {$kind eq "size"} {
        $inst swapMaster $master
        return $inst
    }
    set driver [$inst findITerm [$mterm getName]]
    set net [sta::find_net [[$driver getNet] getName]]
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$inst getLocation] x0 y0
    if {$kind eq "buffer"} {
        insert_buffer -buffer_cell [$master getName] -net $net \
            -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
            -buffer_name eco_setup -net_name eco_setup_net
        set buffer "NULL"
        foreach pin [[$driver getNet] getITerms] {
            if {$pin ne $driver} { set buffer [$pin getInst] }
        }
    } else {
        if {$kind eq "near"} {
            set location [pin_site $load]
        } else {
            lassign [[$load getInst] getLocation] x1 y1
            set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
        insert_buffer -buffer_cell [$master getName] -net $net -load_pins [list [sta_pin $load]] \
            -location $location -buffer_name eco_setup -net_name eco_setup_net
        set buffer "NULL"
        foreach pin [[$load getNet] getITerms] {
            if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne [$master getName]} {
        error "no $kind [$master getName] found after [$inst getName]"
    }
    return $buffer
}

# A trial buffer that comes out again leaves its driver's net without a
# wire and on a placement estimate, so that net is routed again below
proc undo_move {inst mterm kind original changed} {
    if {$kind eq "size"} {
        $inst swapMaster $original
        return
    }
    remove_buffers [sta::find_instance [$changed getName]]
    lappend ::rewired [[[$inst findITerm [$mterm getName]] getNet] getName]
}

# Moves on one stage: each larger size of the driver, and a buffer or a
# repeater where the net has no port. The best allowed move is kept where
# it adds no slew or capacitance miss, else the next best.
proc stage_move {endpoint inst mterm load} {
    set before [timing_now $endpoint]
    set original [$inst getMaster]
    set candidates {}
    foreach master [larger_sizes $inst] {
        lappend candidates [list size $master]
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net ne "NULL" && ![$net getBTermCount]} {
        set kinds [expr {[$load getNet] eq $net ? {buffer repeater} : {buffer}}]
        foreach kind $kinds {
            foreach size $::buffer_sizes {
                lappend candidates [list $kind [[ord::get_db] findMaster $size]]
            }
        }
    }

    set allowed {}
    foreach candidate $candidates {
        lassign $candidate kind master
        set changed [apply_move $inst $mterm $load $kind $master]
        set after [timing_now $endpoint]
        undo_move $inst $mterm $kind $original $changed
        if {[move_allowed $before $after]} {
            lappend allowed [list [dict get $after endpoint] $kind $master]
        }
    }

    foreach candidate [lsort -real -decreasing -index 0 $allowed] {
        lassign $candidate slack kind master
        set changed [apply_move $inst $mterm $load $kind $master]
        lassign [electrical_now] slew cap
        if {$slew > $::slew_misses || $cap > $::cap_misses} {
            puts "  refused: slew misses $::slew_misses to $slew, capacitance misses $::cap_misses to $cap"
            undo_move $inst $mterm $kind $original $changed
            continue
        }
        set ::slew_misses $slew
        set ::cap_misses  $cap
        if {$kind eq "size"} {
            set text [format "%-8s %-44s %s to %s" size [$inst getName] [$original getName] [$master getName]]
        } else {
            set text [format "%-8s %-44s %s after %s" $kind [$changed getName] [$master getName] [$inst getName]]
        }
        return [list [dict get $before endpoint] [dict get [timing_now $endpoint] endpoint] $text]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Electrical moves
# ----------------------------------------------------------------------------
proc pin_ratio {pins name} {
    set ratio 0.0
    foreach entry [lsearch -all -inline -index 3 -exact $pins $name] {
        set ratio [expr {max($ratio, [lindex $entry 0])}]
    }
    return $ratio
}

# Moves on a pin over its margin: for a slew miss at a load a repeater at
# that pin, then each larger size of the driver and a buffer beside the
# driver. A move is kept where the pin's worst ratio falls, timing keeps
# the stage's floors, taken where the electrical moves start, and no other
# pin goes over its margin. The first move
# in this order that clears the pin is kept, else the one with the lowest
# ratio. The repeater comes first because the other moves keep the long
# wire, whose placement estimate in the trial reads lower than its route.
# On P59 a buffer after the sg13g2_buf_16 that drives a bank's A_DIN[2]
# cleared the pin on the estimate, while that same wire read 0.58 ns
# extracted at the fast corner.
proc electrical_move {name} {
    set sta_pin [sta::find_pin $name]
    if {$sta_pin in {"" NULL}} { return "" }
    set pin [sta::sta_to_db_pin $sta_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    set net [$pin getNet]
    set load "NULL"
    set driver $pin
    if {![$pin isOutputSignal]} {
        set load $pin
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
    }
    if {$driver eq "NULL" || [$net getBTermCount] || [$net getSigType] ne "SIGNAL"} { return "" }
    set inst  [$driver getInst]
    set mterm [$driver getMTerm]
    if {[[$inst getMaster] isBlock] || [string match clock_* [$inst getName]]} { return "" }

    set buffers [lmap size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {[ord::get_db] findMaster $size}]
    set candidates {}
    if {$load ne "NULL"} {
        foreach master $buffers {
            lappend candidates [list near $master]
        }
    }
    foreach master [larger_sizes $inst] {
        lappend candidates [list size $master]
    }
    foreach master $buffers {
        lappend candidates [list buffer $master]
    }

    set pins_before [signoff_pins $::electrical_margin]
    set others [lsort -unique [lmap entry $pins_before {lindex $entry 3}]]
    set ratio_before [pin_ratio $pins_before $name]
    set before [dict merge [timing_now $sta_pin] $::electrical_floor]
    lassign [electrical_now] flow_slew flow_cap
    set original [$inst getMaster]

    set cleared {}
    set shrunk {}
    foreach candidate $candidates {
        lassign $candidate kind master
        set changed [apply_move $inst $mterm $load $kind $master]
        set after [timing_now $sta_pin]
        set pins_after [signoff_pins $::electrical_margin]
        lassign [electrical_now] slew cap
        undo_move $inst $mterm $kind $original $changed
        set ratio [pin_ratio $pins_after $name]
        set added [lmap entry $pins_after {expr {[lindex $entry 3] in $others ? [continue] : [lindex $entry 3]}}]
        puts [format "  %s %s: ratio %.3f to %.3f, new pins over the margin %d" \
                  $kind [$master getName] $ratio_before $ratio [llength $added]]
        if {![floors_kept $before $after] || [llength $added] || $ratio >= $ratio_before
            || $slew > $flow_slew || $cap > $flow_cap} continue
        if {$ratio == 0.0} {
            lappend cleared [list $ratio $kind $master]
            break
        } else {
            lappend shrunk [list $ratio $kind $master]
        }
    }
    set kept [concat $cleared [lsort -real -index 0 $shrunk]]
    if {![llength $kept]} { return "" }

    # The kept move is made again after its trial was taken out, so its
    # timing is checked once more before it stays
    lassign [lindex $kept 0] ratio kind master
    set changed [apply_move $inst $mterm $load $kind $master]
    if {![floors_kept $before [timing_now $sta_pin]]} {
        puts "  refused: the move missed the floors when made again"
        undo_move $inst $mterm $kind $original $changed
        return ""
    }
    if {$kind eq "size"} {
        set text [format "%-8s %-44s %s to %s" size [$inst getName] [$original getName] [$master getName]]
    } else {
        set text [format "%-8s %-44s %s after %s" $kind [$changed getName] [$master getName] [$inst getName]]
    }
    return [list $ratio_before $ratio $text]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# A round makes its moves on one extraction, routes what it changed and
# extracts again. The second round starts from that extraction where setup
# still misses.
set spef $flow_dir/$output_stage.spef
set moves_report [open $flow_dir/reports/5_6_setup_moves.rpt [expr {$round == 1 ? "w" : "a"}]]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set rewired {}

# Flow signal models for the estimates of changed nets, because the
# moves act on the long nets that carry its factor of 1.46
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 2.834E-04
set_wire_rc -corner typ  -signal -resistance 2.07259E-03 -capacitance 2.530E-04
set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 2.226E-04

global_route -start_incremental
lift_regions

lassign [electrical_now] slew_misses cap_misses
set round_moves 0
for {set pass 1} {$pass <= $passes} {incr pass} {
    set pass_moves 0
    set ends [sta::find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $setup_margin]
    foreach name [lmap end $ends {get_full_name [$end pin]}] {
        set endpoint [get_pins $name]
        set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow \
                                  -group_path_count 1] 0]
        if {$path_end eq "" || [$path_end slack] * 1e9 >= $setup_margin} continue
        foreach stage [lrange [path_stages $path_end] 0 $stages_tried-1] {
            lassign $stage slew inst mterm load
            puts [format "%s: slew %.3f ns at %s (%s)" $name $slew [$inst getName] [[$inst getMaster] getName]]
            set move [stage_move $endpoint $inst $mterm $load]
            if {$move eq ""} continue
            lassign $move slack_before slack_after text
            puts $moves_report [format "round %d pass %d  %-56s %7.3f to %7.3f ns  %s" \
                                    $round $pass $name $slack_before $slack_after $text]
            flush $moves_report
            incr pass_moves
            if {$slack_after >= $setup_margin} break
        }
    }
    puts [format "setup ECO round %d pass %d: %d moves, setup %.3f ns, hold %.3f ns" \
              $round $pass $pass_moves [sta::worst_slack -max -corner slow] [hold_now]]
    incr round_moves $pass_moves
    if {!$pass_moves || [sta::worst_slack -max -corner slow] >= $setup_margin} break
}

# Pins over a sign-off limit, repaired to their margin one move at a
# time, since a move can change the slew at other pins. A pin that no
# move helps is tried once a round.
set tried {}
set electrical_moves 0
set electrical_floor [dict create setup [sta::worst_slack -max -corner slow] \
                          tns [sta::total_negative_slack -max -corner slow] hold [hold_now]]
while {$electrical_moves < $electrical_limit} {
    set move ""
    foreach entry [signoff_pins $electrical_margin] {
        lassign $entry ratio check corner name value limit
        if {$name in $tried} continue
        puts [format "%s: %s %.4f at the %s corner, limit %.4f" $name $check $value $corner $limit]
        set move [electrical_move $name]
        if {$move ne ""} break
        lappend tried $name
    }
    if {$move eq ""} break
    lassign $move ratio_before ratio_after text
    puts $moves_report [format "round %d limits  %-56s %7.3f to %7.3f     %s" \
                            $round "$name ($check)" $ratio_before $ratio_after $text]
    flush $moves_report
    incr electrical_moves
}
puts [format "electrical ECO round %d: %d moves, pins over the margin %d" \
          $round $electrical_moves [llength [signoff_pins $electrical_margin]]]
incr round_moves $electrical_moves

# Hold repair on the hold stage's short-net wire models, with setup kept
set hold_moves 0
if {[hold_now] < $hold_margin} {
    set cells_before [llength [$block getInsts]]
    set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 1.938E-04
    set_wire_rc -corner typ  -signal -resistance 2.07259E-03 -capacitance 1.731E-04
    set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 1.523E-04
    repair_timing -hold -hold_margin 0.04
    set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 2.834E-04
    set_wire_rc -corner typ  -signal -resistance 2.07259E-03 -capacitance 2.530E-04
    set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 2.226E-04
    set hold_moves [expr {[llength [$block getInsts]] - $cells_before}]
    puts [format "hold ECO round %d: %d buffers, hold %.3f ns, setup %.3f ns" \
              $round $hold_moves [hold_now] [sta::worst_slack -max -corner slow]]
}
incr round_moves $hold_moves
clear_column

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# A trial buffer that was taken out again leaves its net without a wire,
# so that net is routed again as well.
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
foreach name $rewired {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend changed_nets $name
}
set changed_nets [lsort -unique $changed_nets]
puts "cells added or changed: $changed_cells, nets routed again: [llength $changed_nets]"

# Every pin of a changed net is connected again, so that the incremental
# global route sees each changed net as it now stands. In P63 this alone
# did not route the output nets of two kept buffers, which had been made
# by trial buffers and joined by remove_buffers, and sign-off found them
# open. Such nets are caught below.
foreach name $changed_nets {
    set net [$block findNet $name]
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $net
    }
}
global_connect
global_route -end_incremental

file delete -force $drc_report
detailed_route {*}$router_options
set violations [clear_markers $drc_report $router_options]

# A net that a trial made and a kept buffer took over can still come out
# of that route without a wire, and it stayed so when routed again in an
# incremental route of its own (two nets in P63). Its pins move to a new
# net of the same kind, which that second incremental route does take.
set unrouted [unrouted_nets $changed_nets]
if {[llength $unrouted]} {
    puts "changed nets without a route, made anew: $unrouted"
    global_route -start_incremental
    set renewed {}
    foreach name $unrouted {
        set net [$block findNet $name]
        set fresh [odb::dbNet_create $block ${name}_routed]
        $fresh setSigType [$net getSigType]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $fresh
        }
        odb::dbNet_destroy $net
        lappend renewed ${name}_routed
    }
    set changed_nets [concat [lmap name $changed_nets {expr {$name in $unrouted ? [continue] : $name}}] $renewed]
    global_route -end_incremental
    file delete -force $drc_report
    detailed_route {*}$router_options
    set violations [clear_markers $drc_report $router_options]
    set unrouted [unrouted_nets $changed_nets]
}
if {[llength $unrouted]} { error "changed nets left without a route: $unrouted" }

lassign [antenna_rounds 2 $antenna_report $router_options] first_antenna_nets antenna_nets rounds
if {$rounds} {
    set violations [clear_markers $drc_report $router_options]
}

save_stage $output_stage

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
extract_stage $output_stage $spef
read_three_corners $spef
report_corner_paths $flow_dir/reports/5_6_setup_timing_$round.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_6_setup_electrical.rpt

puts $summary "round $round"
corner_figures $summary after
puts $summary [format "%-24s %10d" "moves" $round_moves]
puts $summary [format "%-24s %10d" "cells added or changed" $changed_cells]
puts $summary [format "%-24s %10d" "nets routed again" [llength $changed_nets]]
puts $summary [format "%-24s %10d" "antenna nets found" $first_antenna_nets]
puts $summary [format "%-24s %10d" "antenna nets after" $antenna_nets]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "slew misses" [sta::max_slew_violation_count]]
puts $summary [format "%-24s %10d" "capacitance misses" [sta::max_capacitance_violation_count]]
set signoff_after [signoff_pins 1.0]
set margin_after  [signoff_pins $electrical_margin]
puts $summary [format "%-24s %10d" "sign-off slew misses" [llength [lsearch -all -index 1 $signoff_after slew]]]
puts $summary [format "%-24s %10d" "sign-off cap misses" [llength [lsearch -all -index 1 $signoff_after capacitance]]]
puts $summary [format "%-24s %10d" "pins over the margin" [llength $margin_after]]
flush $summary
puts $signoff_report "round $round, over $electrical_margin of the limit"
write_signoff_pins $signoff_report $margin_after
flush $signoff_report

set setup_after [sta::worst_slack -max -corner slow]
set hold_after  [hold_now]
puts [format "setup ECO round %d: setup %.3f ns, hold %.3f ns after the route" $round $setup_after $hold_after]
set eco_done [expr {($setup_after >= 0.0 && $hold_after >= $hold_margin && ![llength $signoff_after])
                    || !$round_moves}]
close $moves_report
close $summary
close $signoff_report
puts [exec cat $flow_dir/reports/5_6_setup.rpt]

if {$antenna_nets} {
    puts "warning: $antenna_nets antenna nets remain, see $antenna_report"
}
if {$violations} {
    puts "warning: $violations router markers remain, see $drc_report"
}
if {[llength $signoff_after]} {
    puts "warning: [llength $signoff_after] pins remain over a sign-off limit, see $flow_dir/reports/5_6_setup_signoff_electrical.rpt"
}

# The stage may not end with less setup than it started from, nor with a
# hold miss that the hold stage had repaired. The first round ends the
# stage where it met everything or made no move.
if {$round == 1} {
    write_start $eco_done
}
if {$round == 2 || $eco_done} {
    check_setup_kept $setup_start $setup_after
    if {$hold_after < min($hold_start, 0.0)} {
        error [format "hold went from %.3f to %.3f ns in the setup ECO" $hold_start $hold_after]
    }
}
