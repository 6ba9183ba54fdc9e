# ============================================================================
# clock_balance.tcl  clk buffer sizes levelled on extracted parasitics
# ============================================================================

# The balance runs on the last extraction before the hold repair, so that
# only the nets of the buffers that it resizes are routed again. A step
# resizes one buffer by one size and is kept when it lowers the cost below,
# which counts every sink outside a window of the target skew, placed where
# it leaves the least outside. The entry and trunk buffers feed every sink
# and stay as built.
set balance_sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_fixed       {^clock_entry_buffer$ ^clock_trunk[0-9]+$}
set balance_window      0.28
set balance_slew_limit  0.135
set balance_slew_inner  0.30
set balance_setup_floor 0.15
set balance_candidates  16
set balance_steps       40

# Register and SRAM clock pins on clk
proc balance_sinks {} {
    set pins [sta::all_registers -clock_pins]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -quiet [$inst getName]/A_CLK]
        }
    }
    set sinks {}
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [sta::get_name [lindex $clocks 0]] eq "clk"} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Latest rising arrival of each sink, in ns
proc balance_arrivals {} {
    sta::find_timing_cmd 0
    set arrivals [dict create]
    foreach pin $::balance_sink_pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { error "no clk arrival at [get_full_name $pin]" }
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {[$path arrival] * 1e9}]
    }
    return $arrivals
}

# Squared distance outside the window, at the window's best position
proc balance_cost {arrivals} {
    set times [lsort -real [dict values $arrivals]]
    set low  [lindex $times 0]
    set high [lindex $times end]
    set best ""
    if {$high - $low <= $::balance_window} { return [list 0.0 $low] }
    for {set start $low} {$start <= $high - $::balance_window + 1e-9} {set start [expr {$start + 0.005}]} {
        set end [expr {$start + $::balance_window}]
        set cost 0.0
        foreach time $times {
            if {$time < $start} {
                set cost [expr {$cost + ($start - $time) ** 2}]
            } elseif {$time > $end} {
                set cost [expr {$cost + ($time - $end) ** 2}]
            }
        }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start] }
    }
    return $best
}

# Sink pins below a clock buffer or gate
proc balance_subtree {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    set sinks {}
    foreach pin [[$output getNet] getITerms] {
        if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
        set load [$pin getInst]
        if {([string match clock_* [$load getName]] && [$load findITerm X] ne "NULL") || [$load findITerm GCLK] ne "NULL"} {
            lappend sinks {*}[balance_subtree $load]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Worst slews at the typical corner on the nets in and out of a buffer,
# at register and SRAM clock pins and at clock cell inputs
proc balance_slew {inst} {
    set scene [sta::find_scene typ]
    set sink 0.0
    set internal 0.0
    foreach term {A X} {
        set net [get_nets -of_objects [get_pins [$inst getName]/$term]]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
            }
            if {[string match clock_* [get_name [get_cells -of_objects $pin]]] || [get_property $pin lib_pin_name] eq "CLK" && [llength [get_pins -quiet [get_name [get_cells -of_objects $pin]]/GCLK]]} {
                set internal [expr {max($internal, $slew)}]
            } else {
                set sink [expr {max($sink, $slew)}]
            }
        }
    }
    return [list $sink $internal]
}

# Cells by row, so that a larger buffer can be given a free place. The
# hold stage legalizes only the cells that it adds (run P27's first trial
# left a buffer over a tie cell), so a buffer that grows must already fit.
proc balance_rows {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set ::balance_row_cells $rows
}

proc balance_fits {inst x0 x1} {
    set core [$::block getCoreArea]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
    foreach cell [dict get $::balance_row_cells [[$inst getBBox] yMin]] {
        lassign $cell left right other
        if {$other ne $inst && $left < $x1 && $right > $x0} { return 0 }
    }
    return 1
}

# A larger buffer keeps its left edge, or its right edge, or is refused
proc balance_place {inst master} {
    set box   [$inst getBBox]
    set width [$master getWidth]
    foreach x0 [list [$box xMin] [expr {[$box xMax] - $width}]] {
        if {[balance_fits $inst $x0 [expr {$x0 + $width}]]} {
            return $x0
        }
    }
    return ""
}

proc balance_move {inst x0} {
    set box [$inst getBBox]
    set row [$box yMin]
    set cells [lmap cell [dict get $::balance_row_cells $row] {
        expr {[lindex $cell 2] eq $inst ? [continue] : $cell}
    }]
    $inst setLocation $x0 [lindex [$inst getLocation] 1]
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box xMax] $inst]
    dict set ::balance_row_cells $row $cells
}

proc balance_step {inst step} {
    set size [expr {[lsearch $::balance_sizes [[$inst getMaster] getName]] + $step}]
    $inst swapMaster [[ord::get_db] findMaster [lindex $::balance_sizes $size]]
}

proc balance_clock_tree {} {
    set ::balance_sink_pins [balance_sinks]
    balance_rows
    set buffers {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match clock_* $name] || [[$inst getMaster] getName] ni $::balance_sizes} continue
        set fixed 0
        foreach pattern $::balance_fixed {
            if {[regexp $pattern $name]} { set fixed 1 }
        }
        if {$fixed} continue
        lappend buffers [list $inst [balance_subtree $inst]]
    }

    # A buffer whose register or SRAM clock pins see more than the slew
    # limit of the balance at the typical corner steps up first, where it
    # fits, whatever that does to the skew: sign-off's clock slew limit is
    # 150 ps there, and a leaf left at sg13g2_buf_2 read 234.7 ps (run P49).
    foreach entry $buffers {
        set inst [lindex $entry 0]
        set size [lsearch $::balance_sizes [[$inst getMaster] getName]]
        if {$size >= [llength $::balance_sizes] - 1} continue
        lassign [balance_slew $inst] sink_slew
        if {$sink_slew <= $::balance_slew_limit} continue
        set place [balance_place $inst [[ord::get_db] findMaster [lindex $::balance_sizes [expr {$size + 1}]]]]
        if {$place eq ""} {
            puts [format "clock balance slew: %s at %.3f ns has no room to grow" [$inst getName] $sink_slew]
            continue
        }
        balance_step $inst 1
        balance_move $inst $place
        puts [format "clock balance slew: %s at %.3f ns to %s, now %.3f ns" [$inst getName] $sink_slew \
                  [[$inst getMaster] getName] [lindex [balance_slew $inst] 0]]
    }

    # Setup as the balance finds it sets its floor where that is below 0.15 ns
    set floor [expr {min($::balance_setup_floor, [sta::worst_slack -max -corner slow])}]
    puts [format "clock balance setup floor %.3f ns" $floor]

    set arrivals [balance_arrivals]
    lassign [balance_cost $arrivals] cost start
    set times [dict values $arrivals]
    set first_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock balance start: %d sinks, %d buffers, skew %.3f ns, cost %.4f" \
              [llength $times] [llength $buffers] $first_skew $cost]
    set changed [dict create]
    set rejected {}

    for {set iteration 1} {$iteration <= $::balance_steps} {incr iteration} {
        set times [dict values $arrivals]
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$skew <= $::balance_window} break
        set end [expr {$start + $::balance_window}]

        # Buffers whose sinks lie outside the window on one side only
        set ranked {}
        foreach entry $buffers {
            lassign $entry inst sinks
            if {$inst in $rejected} continue
            set early 0.0
            set late  0.0
            foreach sink $sinks {
                if {![dict exists $arrivals $sink]} continue
                set time [dict get $arrivals $sink]
                if {$time < $start} { set early [expr {$early + ($start - $time) ** 2}] }
                if {$time > $end}   { set late  [expr {$late + ($time - $end) ** 2}] }
            }
            set size [lsearch $::balance_sizes [[$inst getMaster] getName]]
            if {$late > 0 && $early == 0 && $size < [llength $::balance_sizes] - 1} {
                lappend ranked [list $late $inst 1]
            } elseif {$early > 0 && $late == 0 && $size > 0} {
                lappend ranked [list $early $inst -1]
            }
        }
        set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$::balance_candidates - 1}]]

        # Each candidate tried alone
        set best ""
        foreach candidate $ranked {
            lassign $candidate gain inst step
            set place ""
            if {$step > 0} {
                set larger [[ord::get_db] findMaster [lindex $::balance_sizes [expr {[lsearch $::balance_sizes [[$inst getMaster] getName]] + 1}]]]
                set place [balance_place $inst $larger]
                if {$place eq ""} continue
            }
            lassign [balance_slew $inst] sink_before inner_before
            balance_step $inst $step
            lassign [balance_cost [balance_arrivals]] new_cost
            lassign [balance_slew $inst] sink_slew inner_slew
            balance_step $inst [expr {-$step}]
            set slew [expr {max($sink_slew, $inner_slew)}]
            if {$sink_slew > max($::balance_slew_limit, $sink_before) ||
                $inner_slew > max($::balance_slew_inner, $inner_before) || $new_cost >= $cost - 1e-6} continue
            if {$best eq "" || $new_cost < [lindex $best 0]} { set best [list $new_cost $inst $step $slew $place] }
        }
        if {$best eq ""} break

        lassign $best new_cost inst step slew place
        set origin [lindex [$inst getLocation] 0]
        balance_step $inst $step
        if {$place ne ""} { balance_move $inst $place }
        set setup [sta::worst_slack -max -corner slow]
        if {$setup < $floor} {
            balance_step $inst [expr {-$step}]
            balance_move $inst $origin
            lappend rejected $inst
            puts [format "clock balance %2d: %s %+d taken back, setup %.3f ns" $iteration [$inst getName] $step $setup]
            continue
        }
        set arrivals [balance_arrivals]
        lassign [balance_cost $arrivals] cost start
        dict incr changed [$inst getName] $step
        set times [dict values $arrivals]
        puts [format "clock balance %2d: %-36s %+d to %-13s skew %.3f ns, cost %.4f, slew %.3f ns, setup %.3f ns" \
                  $iteration [$inst getName] $step [[$inst getMaster] getName] \
                  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $cost $slew $setup]
    }

    set times [dict values $arrivals]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock balance end: skew %.3f ns (%.3f to %.3f), %d buffers resized" \
              $skew [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $changed]]
    return [list $first_skew $skew [dict size $changed]]
}

# ----------------------------------------------------------------------------
# Clock skew for setup
# ----------------------------------------------------------------------------
# Where setup still fails after the repair and the balance, the worst path's
# capture leaf steps down one size, or its launch leaf up one size, where
# that raises the worst setup slack at the slow corner without taking hold
# at the fast or typical corner below zero (or below where it stands) or a
# register clock pin past the slew limit. The lane's product adders are the
# block's deepest logic, and on the antenna stage's extraction the worst of
# them missed by 0.039 ns with its capture leaf 0.09 ns before its launch
# leaf, where neither sizing nor pin swaps found a repair that held (trial
# after P51).
proc clock_leaf {register} {
    set pin [get_pins -quiet $register/CLK]
    if {![llength $pin]} { return "" }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[string match clock_* [$inst getName]] && [[$inst getMaster] getName] in $::balance_sizes} {
            return $inst
        }
    }
    return ""
}

proc hold_now {} {
    return [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typ])}]
}

proc skew_for_setup {steps target} {
    set taken 0
    for {set step 1} {$step <= $steps} {incr step} {
        set setup [sta::worst_slack -max -corner slow]
        if {$setup >= $target} break
        set hold_floor [expr {min([hold_now], 0.0)}]
        set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
                                  -endpoint_path_count 1 -sort_by_slack] 0]
        set capture [get_full_name [[$path_end pin] instance]]
        set launch ""
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] eq "output" && [llength [get_pins -quiet [get_full_name [$pin instance]]/CLK]]} {
                set launch [get_full_name [$pin instance]]
                break
            }
        }
        set candidates {}
        set leaf [clock_leaf $capture]
        if {$leaf ne "" && [lsearch $::balance_sizes [[$leaf getMaster] getName]] > 1} {
            lappend candidates [list $leaf -1 ""]
        }
        if {$launch ne ""} {
            set leaf [clock_leaf $launch]
            if {$leaf ne ""} {
                set size [lsearch $::balance_sizes [[$leaf getMaster] getName]]
                if {$size < [llength $::balance_sizes] - 1} {
                    set place [balance_place $leaf [[ord::get_db] findMaster [lindex $::balance_sizes [expr {$size + 1}]]]]
                    if {$place ne ""} { lappend candidates [list $leaf 1 $place] }
                }
            }
        }
        set best ""
        foreach candidate $candidates {
            lassign $candidate inst direction place
            lassign [balance_slew $inst] sink_before
            balance_step $inst $direction
            set new_setup [sta::worst_slack -max -corner slow]
            set new_hold  [hold_now]
            lassign [balance_slew $inst] sink_slew
            balance_step $inst [expr {-$direction}]
            if {$new_setup <= $setup + 0.003 || $new_hold < $hold_floor ||
                $sink_slew > max($::balance_slew_limit, $sink_before)} continue
            if {$best eq "" || $new_setup > [lindex $best 0]} { set best [list $new_setup $inst $direction $place] }
        }
        if {$best eq ""} {
            puts [format "clock skew for setup: no step helps %s (setup %.3f ns)" $capture $setup]
            break
        }
        lassign $best new_setup inst direction place
        balance_step $inst $direction
        if {$place ne ""} { balance_move $inst $place }
        incr taken
        puts [format "clock skew for setup %2d: %-36s %+d to %-13s setup %.3f to %.3f ns, hold %.3f ns" $step \
                  [$inst getName] $direction [[$inst getMaster] getName] $setup $new_setup [hold_now]]
    }
    return $taken
}
