# ============================================================================
# clock_balance.tcl  clk buffer sizes levelled on extracted parasitics
# ============================================================================

# The balance runs on the last extraction before the hold repair, so that
# only the nets of the buffers that it resizes are routed again. A step
# resizes one buffer and is kept when it narrows the spread of the clk
# sinks, latest less earliest, or keeps the spread and lowers the window
# cost below. Judged on a window alone, a round could end wider than it
# began (0.346 to 0.372 ns in the trial after P51). The entry and trunk
# buffers feed every sink and stay as built.
set balance_sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_fixed       {^clock_entry_buffer$ ^clock_trunk[0-9]+$}
set balance_window      0.28
set balance_slew_limit  0.135
set balance_slew_inner  0.30
set balance_setup_floor 0.15
set balance_candidates  16
set balance_steps       40

# SRAM clock pins are aimed at 0.15 to 0.19 ns before the mean of the
# register clock pins, for the macros' input hold times. Each SRAM clock
# pin has a buffer of its own, so those buffers take any size, and one
# more buffer is put in series where no size reaches the aim.
set balance_sram_lead   {0.15 0.19}
set balance_sram_spread 0.33
set balance_sram_delay  sg13g2_buf_1

# Where hold at a macro's inputs keeps its pin more than the aim early, the
# floor drops to -0.12 ns. On P59's derivative the data_b1 bank's pin stayed
# 0.32 ns before the mean with 0.03 ns of hold, and set the skew of 0.444 ns.
set balance_sram_hold_least -0.12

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

# Squared distance of the register clock pins before a window that ends at
# the latest sink. The latest sinks are the read registers behind the read
# gates, whose mid buffers are at the largest size, so the rest of the tree
# is brought up to them. Placed where it left the least outside, the window
# took those registers for outliers and held the rest where they were
# (0.467 ns after the first round on P53's antenna database). SRAM clock
# pins count only where they stand more than the skew target less 0.02 ns
# before the latest sink. Four SRAM clock pins within 0.015 ns of each
# other set the earliest arrival in the second trial on that database, so
# no single step narrowed the spread, and this cost moves them one by one.
proc balance_cost {arrivals} {
    set high  [tcl::mathfunc::max {*}[dict values $arrivals]]
    set start [expr {$high - $::balance_window}]
    set sram_start [expr {$high - $::balance_sram_spread}]
    set cost 0.0
    dict for {pin time} $arrivals {
        set edge [expr {[dict exists $::balance_sram_set $pin] ? $sram_start : $start}]
        if {$time < $edge} {
            set cost [expr {$cost + ($edge - $time) ** 2}]
        }
    }
    return [list $cost $start]
}

# Spread and window cost of a set of arrivals. The spread counts first, at
# a resolution of 1 ps, and the window cost decides between equal spreads.
proc balance_judge {arrivals} {
    set times [dict values $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lassign [balance_cost $arrivals] cost start
    return [list $spread $cost $start]
}

proc balance_better {new old} {
    set new_spread [expr {round([lindex $new 0] * 1000)}]
    set old_spread [expr {round([lindex $old 0] * 1000)}]
    if {$new_spread != $old_spread} { return [expr {$new_spread < $old_spread}] }
    return [expr {[lindex $new 1] < [lindex $old 1] - 1e-6}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
proc balance_register_mean {arrivals} {
    set total 0.0
    set count 0
    dict for {pin time} $arrivals {
        if {[[[$pin getInst] getMaster] isBlock]} continue
        set total [expr {$total + $time}]
        incr count
    }
    return [expr {$total / $count}]
}

# Lead of each SRAM clock pin before the register mean
proc balance_sram_leads {arrivals} {
    set mean [balance_register_mean $arrivals]
    set leads [dict create]
    foreach pin $::balance_sram_pins {
        dict set leads $pin [expr {$mean - [dict get $arrivals $pin]}]
    }
    return $leads
}

# A step may not bring an SRAM clock pin closer to the mean than the aim
# allows, unless it stood there already
proc balance_sram_kept {before after} {
    set low [lindex $::balance_sram_lead 0]
    dict for {pin lead} $after {
        if {$lead < $low && $lead < [dict get $before $pin] - 0.001} { return 0 }
    }
    return 1
}

proc balance_pin_name {pin} {
    return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Worst hold slack at the fast corner on the inputs of the macro behind a
# clock pin, in ns
proc balance_sram_hold {pin} {
    set macro [[$pin getInst] getName]
    set ends [find_timing_paths -to [get_pins $macro/*] -path_delay min -corner fast \
                  -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no hold path ends at $macro" }
    return [expr {[[lindex $ends 0] slack] * 1e9}]
}

proc balance_driver {pin} {
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return "NULL"
}

# A clock buffer of the tree that drives nothing but the one pin
proc balance_own_buffer {pin} {
    set driver [balance_driver $pin]
    if {$driver eq "NULL" || ![string match clock_* [$driver getName]] ||
        [[$driver getMaster] getName] ni $::balance_sizes || [[$pin getNet] getITermCount] != 2} {
        return "NULL"
    }
    return $driver
}

# Free place for a new cell in the rows around a cell, nearest first
proc balance_free_place {near master} {
    set box    [$near getBBox]
    set width  [$master getWidth]
    set site   [[lindex [$::block getRows] 0] getSite]
    set step   [$site getWidth]
    set height [$site getHeight]
    for {set distance 0} {$distance <= 100} {incr distance} {
        foreach rows {0 1 -1 2 -2} {
            set y [expr {[$box yMin] + $rows * $height}]
            if {![dict exists $::balance_row_orient $y]} continue
            foreach x0 [list [expr {[$box xMax] + $distance * $step}] [expr {[$box xMin] - $width - $distance * $step}]] {
                if {[balance_fits_row $y $x0 [expr {$x0 + $width}]]} {
                    return [list $x0 $y [dict get $::balance_row_orient $y]]
                }
            }
        }
    }
    return ""
}

proc balance_fits_row {y x0 x1} {
    set core [$::block getCoreArea]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
    if {![dict exists $::balance_row_cells $y]} { return 1 }
    foreach cell [dict get $::balance_row_cells $y] {
        lassign $cell left right
        if {$left < $x1 && $right > $x0} { return 0 }
    }
    return 1
}

# A buffer of the delay size in series between an SRAM clock buffer and
# its pin, placed beside the buffer
proc balance_insert_delay {driver} {
    set master [[ord::get_db] findMaster $::balance_sram_delay]
    set place [balance_free_place $driver $master]
    if {$place eq ""} { return "NULL" }
    lassign $place x y orient
    set name [$driver getName]_delay
    while {[$::block findInst $name] ne "NULL"} { append name _delay }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set pin_net [[$driver findITerm X] getNet]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm X] disconnect
    [$driver findITerm X] connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $pin_net
    set box [$inst getBBox]
    dict lappend ::balance_row_cells $y [list [$box xMin] [$box xMax] $inst]
    return $inst
}

proc balance_remove_delay {inst driver} {
    set pin_net [[$inst findITerm X] getNet]
    set net [[$inst findITerm A] getNet]
    set y [[$inst getBBox] yMin]
    dict set ::balance_row_cells $y [lmap cell [dict get $::balance_row_cells $y] {
        expr {[lindex $cell 2] eq $inst ? [continue] : $cell}
    }]
    [$driver findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    [$driver findITerm X] connect $pin_net
}

# Size of an SRAM clock buffer that brings its pin nearest the middle of
# the aim, among those that keep the slew limits and the macro's hold at
# the fast corner at or above its floor. The buffer ends at that size, and
# the result is the size, its lead and its hold slack, or nothing.
proc balance_sram_size {pin driver hold_floor} {
    set middle [expr {([lindex $::balance_sram_lead 0] + [lindex $::balance_sram_lead 1]) / 2}]
    set start  [[$driver getMaster] getName]
    lassign [balance_slew $driver] sink_before inner_before
    set best ""
    foreach size $::balance_sizes {
        set master [[ord::get_db] findMaster $size]
        if {[$master getWidth] > [[$driver getMaster] getWidth] && [balance_place $driver $master] eq ""} continue
        $driver swapMaster $master
        set lead [dict get [balance_sram_leads [balance_arrivals]] $pin]
        lassign [balance_slew $driver] sink_slew inner_slew
        set hold [balance_sram_hold $pin]
        $driver swapMaster [[ord::get_db] findMaster $start]
        if {$sink_slew > max($::balance_slew_limit, $sink_before) || $inner_slew > max($::balance_slew_inner, $inner_before) ||
            $hold < $hold_floor} continue
        set distance [expr {abs($lead - $middle)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $size $lead $hold] }
    }
    if {$best eq ""} { return "" }
    lassign $best distance size lead hold
    set master [[ord::get_db] findMaster $size]
    set place [expr {[$master getWidth] > [[$driver getMaster] getWidth] ? [balance_place $driver $master] : ""}]
    $driver swapMaster $master
    if {$place ne ""} { balance_move $driver $place }
    return [list $size $lead $hold]
}

# One attempt at the aim from a hold floor: the own buffer's size, then a
# delay buffer in series where the size alone leaves the pin early
proc balance_sram_step {pin driver hold_floor} {
    lassign $::balance_sram_lead low high
    set result [balance_sram_size $pin $driver $hold_floor]
    set delay "NULL"
    if {$result eq "" || [lindex $result 1] > $high} {
        set delay [balance_insert_delay $driver]
        if {$delay ne "NULL"} {
            set inserted [balance_sram_size $pin $driver $hold_floor]
            if {$inserted ne "" && ($result eq "" || abs([lindex $inserted 1] - ($low + $high) / 2) < abs([lindex $result 1] - ($low + $high) / 2))} {
                set result $inserted
            } else {
                balance_remove_delay $delay $driver
                set delay "NULL"
                if {$result ne ""} { $driver swapMaster [[ord::get_db] findMaster [lindex $result 0]] }
            }
        }
    }
    return [list $result $delay]
}

# SRAM clock pins more than the aim before the register mean are brought
# later by their own buffer's size, and by a buffer in series where no size
# is enough. A lower buffer size alone moved the spectrum and reference
# banks' pins by -0.006 to +0.029 ns on P53's final database, because a
# smaller buffer also unloads the channel tap, against 0.235 ns of lead.
proc balance_sram_aim {} {
    lassign $::balance_sram_lead low high
    set changed 0
    foreach pin $::balance_sram_pins {
        set name [balance_pin_name $pin]
        set lead [dict get [balance_sram_leads [balance_arrivals]] $pin]
        if {$lead <= $high} {
            puts [format "clock balance SRAM %-36s %.3f ns before the register mean" $name $lead]
            continue
        }
        set driver [balance_own_buffer $pin]
        if {$driver eq "NULL"} {
            puts [format "clock balance SRAM %-36s %.3f ns before the register mean, no own buffer" $name $lead]
            continue
        }
        set hold_before [balance_sram_hold $pin]
        set hold_floor  [expr {min(0.0, $hold_before)}]
        set start [[$driver getMaster] getName]
        lassign [balance_sram_step $pin $driver $hold_floor] result delay

        # Macro input hold may go below zero where the floor left the pin
        # early, because the hold repair after the balance mends it
        if {($result eq "" || [lindex $result 1] > $high) && $hold_floor > $::balance_sram_hold_least} {
            set hold_floor $::balance_sram_hold_least
            lassign [balance_sram_step $pin $driver $hold_floor] retry retry_delay
            if {$retry ne ""} { set result $retry }
            if {$retry_delay ne "NULL"} { set delay $retry_delay }
        }
        if {$result eq ""} {
            puts [format "clock balance SRAM %-36s %.3f ns before the register mean, no size keeps hold above %.3f ns" $name $lead $hold_floor]
            continue
        }
        lassign $result size new_lead hold
        if {$size eq $start && $delay eq "NULL"} {
            puts [format "clock balance SRAM %-36s %.3f ns before the register mean, no size comes nearer the aim" $name $lead]
            continue
        }
        incr changed
        puts [format "clock balance SRAM %-36s %.3f to %.3f ns before the register mean, %s to %s%s, fast hold %.3f to %.3f ns" \
                  $name $lead $new_lead $start $size [expr {$delay ne "NULL" ? " and [$delay getName]" : ""}] $hold_before $hold]
    }
    return $changed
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
    set ::balance_row_orient [dict create]
    foreach row [$::block getRows] {
        dict set ::balance_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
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

# Tree buffers that may be resized, each with its sinks
proc balance_buffers {} {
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
    return $buffers
}

# Sizes to try for a buffer: one step in the given direction, or every
# other size for a buffer over one SRAM clock pin, whose delay does not
# follow its size (sg13g2_buf_4 was the slowest on P53's final database)
proc balance_moves {inst sinks step} {
    set size [lsearch $::balance_sizes [[$inst getMaster] getName]]
    if {[llength $sinks] == 1 && [lindex $sinks 0] in $::balance_sram_pins} {
        return [lsearch -all -inline -not -exact {0 1 2 3 4} $size]
    }
    set target [expr {$size + $step}]
    if {$target < 0 || $target >= [llength $::balance_sizes]} { return {} }
    return [list $target]
}

proc balance_clock_tree {} {
    set ::balance_sink_pins [balance_sinks]
    set ::balance_sram_pins {}
    set ::balance_sram_set [dict create]
    foreach pin $::balance_sink_pins {
        set pin [sta::sta_to_db_pin $pin]
        if {[[[$pin getInst] getMaster] isBlock]} {
            lappend ::balance_sram_pins $pin
            dict set ::balance_sram_set $pin 1
        }
    }
    balance_rows
    set buffers [balance_buffers]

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

    set times [dict values [balance_arrivals]]
    set first_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set changed [dict create]
    set rejected {}

    # The aim is taken again after the steps, which move the register mean,
    # and the steps then go on from it: the first round on P53's antenna
    # database ended with the spectrum and reference banks' pins 0.201 ns
    # before the mean after starting at 0.146 ns.
    for {set pass 1} {$pass <= 2} {incr pass} {
        if {[balance_sram_aim]} {
            set buffers [balance_buffers]
        }

        # Buffers over each sink, so that those over the earliest and the
        # latest sink are always tried
        set above [dict create]
        foreach entry $buffers {
            lassign $entry inst sinks
            foreach sink $sinks {
                dict lappend above $sink $inst
            }
        }

        set arrivals [balance_arrivals]
        set judged [balance_judge $arrivals]
        lassign $judged skew cost start
        puts [format "clock balance pass %d: %d sinks, %d buffers, skew %.3f ns (%.3f ns at the start), cost %.4f" \
                  $pass [dict size $arrivals] [llength $buffers] $skew $first_skew $cost]
        for {set iteration 1} {$iteration <= $::balance_steps} {incr iteration} {
            lassign $judged skew cost start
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
                if {$late > 0 && $early == 0} {
                    lappend ranked [list $late $inst 1 $sinks]
                } elseif {$early > 0 && $late == 0} {
                    lappend ranked [list $early $inst -1 $sinks]
                }
            }
            set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$::balance_candidates - 1}]]
            set sorted [lsort -real -stride 2 -index 1 $arrivals]
            foreach {sink time} [list {*}[lrange $sorted 0 1] {*}[lrange $sorted end-1 end]] step {-1 -1 1 1} {
                if {![dict exists $above $sink]} continue
                foreach inst [dict get $above $sink] {
                    if {$inst in $rejected || [lsearch -index 1 $ranked $inst] >= 0} continue
                    lappend ranked [list 0.0 $inst $step [balance_subtree $inst]]
                }
            }

            # Each move tried alone
            set leads [balance_sram_leads $arrivals]
            set best ""
            foreach candidate $ranked {
                lassign $candidate gain inst step sinks
                set start_size [[$inst getMaster] getName]
                foreach size [balance_moves $inst $sinks $step] {
                    set master [[ord::get_db] findMaster [lindex $::balance_sizes $size]]
                    set place ""
                    if {[$master getWidth] > [[$inst getMaster] getWidth]} {
                        set place [balance_place $inst $master]
                        if {$place eq ""} continue
                    }
                    lassign [balance_slew $inst] sink_before inner_before
                    $inst swapMaster $master
                    set trial [balance_arrivals]
                    set new [balance_judge $trial]
                    set kept [balance_sram_kept $leads [balance_sram_leads $trial]]
                    lassign [balance_slew $inst] sink_slew inner_slew
                    $inst swapMaster [[ord::get_db] findMaster $start_size]
                    set slew [expr {max($sink_slew, $inner_slew)}]
                    if {$sink_slew > max($::balance_slew_limit, $sink_before) ||
                        $inner_slew > max($::balance_slew_inner, $inner_before) || !$kept || ![balance_better $new $judged]} continue
                    if {$best eq "" || [balance_better $new [lindex $best 0]]} { set best [list $new $inst $master $slew $place] }
                }
            }
            if {$best eq ""} break

            lassign $best new inst master slew place
            set origin [lindex [$inst getLocation] 0]
            set previous [$inst getMaster]
            $inst swapMaster $master
            if {$place ne ""} { balance_move $inst $place }
            set setup [sta::worst_slack -max -corner slow]
            if {$setup < $floor} {
                $inst swapMaster $previous
                balance_move $inst $origin
                lappend rejected $inst
                puts [format "clock balance %2d: %s to %s taken back, setup %.3f ns" $iteration [$inst getName] [$master getName] $setup]
                continue
            }
            set arrivals [balance_arrivals]
            set judged [balance_judge $arrivals]
            dict set changed [$inst getName] 1
            puts [format "clock balance %2d: %-36s %-13s to %-13s skew %.3f ns, cost %.4f, slew %.3f ns, setup %.3f ns" \
                      $iteration [$inst getName] [$previous getName] [$master getName] {*}[lrange $judged 0 1] $slew $setup]
        }
    }

    set times [dict values $arrivals]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock balance end: skew %.3f ns (%.3f to %.3f), %d buffers resized" \
              $skew [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $changed]]
    foreach {pin lead} [balance_sram_leads $arrivals] {
        puts [format "clock balance SRAM %-36s %.3f ns before the register mean" [balance_pin_name $pin] $lead]
    }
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
