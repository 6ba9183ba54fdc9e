# ============================================================================
# clock_trim.tcl  Delay buffers taken out of late clock branches
# ============================================================================

# The tree builder pads the SRAM clock pins with chains of sg13g2_buf_16 to
# match the deepest gated register tree. Placement estimates put the pins at
# 2.22 ns, but their chains cross the column, and extracted they reached
# 2.92 ns against the 2.7 ns limit (run P15). An early SRAM clock also gives
# the read paths and the write data hold more room, at the cost of write
# setup, which has over 1 ns to spare. Delay buffers whose sinks are all
# such pins are therefore removed until no bank clock is later than the
# mean arrival of the clk registers. The hypothesis bank keeps its clock,
# because the accumulate loop ends at its write port.

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
    return [expr {[$path arrival] * 1e9}]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return "NULL"
}

# Loads that the buffer's input net would carry without it. The kit's
# fanout limit of 8 holds on clock nets too, and a removed buffer once left
# nine loads on a leaf (run P16).
proc merged_fanout {inst} {
    set count 0
    foreach net [list [[$inst findITerm A] getNet] [output_net $inst]] {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} { incr count }
        }
    }
    return [expr {$count - 1}]
}

# Sinks below a clock buffer, through the tree and the clock gates. Dummy
# loads and antenna diodes are left out.
proc clock_cone {inst} {
    set sinks {}
    set net [output_net $inst]
    if {$net eq "NULL"} { return $sinks }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set load   [$pin getInst]
        set master [[$load getMaster] getName]
        if {$master eq "sg13g2_antennanp"} continue
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [$load findITerm GCLK] ne "NULL"} {
            lappend sinks {*}[clock_cone $load]
        } else {
            lappend sinks "[$load getName]/[[$pin getMTerm] getName]"
        }
    }
    return $sinks
}

proc trim_sram_clocks {} {
    set block [ord::get_db_block]
    set register_times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::sram_master} continue
        if {[sta::get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
        lappend register_times [clock_arrival $pin]
    }
    set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        if {[string match *hypothesis* [$inst getName]]} continue
        lappend banks "[$inst getName]/A_CLK"
    }

    set removed {}
    while 1 {
        # Queries of single pins do not update the graph after an edit
        sta::worst_slack -max -corner slow
        set late {}
        foreach bank $banks {
            set time [clock_arrival [get_pins $bank]]
            if {$time > $target} { lappend late $bank }
            puts [format "  %-32s %6.3f ns" $bank $time]
        }
        if {![llength $late]} break

        # The delay buffer that serves the most late banks and nothing else
        set best ""
        set best_count 0
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]] || [merged_fanout $inst] > 8} continue
            set cone [clock_cone $inst]
            if {![llength $cone]} continue
            set count 0
            foreach sink $cone {
                if {$sink ni $late} { set count -1; break }
                incr count
            }
            if {$count > $best_count} {
                set best $inst
                set best_count $count
            }
        }
        if {$best eq ""} break

        lappend removed [$best getName]
        bypass_buffer $best
    }
    puts [format "SRAM clock target %.3f ns, delay buffers removed: %s" $target $removed]
    return $removed
}

# The tree builder also pads whole register trees with delay buffers at
# their roots, up to eight sg13g2_buf_16 (0.85 ns), to match the deepest
# gated tree. Long branches to the channel registers then ended at up to
# 2.93 ns (run P16, placement estimates). A delay buffer is removed where
# the sinks below it include some over the limit, none would fall under the
# floor, and the hypothesis bank's clock is not among them. The floor keeps
# the skew between trees within what repair can absorb.
proc trim_register_clocks {limit floor} {
    set block [ord::get_db_block]
    set removed {}
    while 1 {
        sta::worst_slack -max -corner slow
        # Keyed by the database's names, as the cones are
        set arrival [dict create]
        foreach pin [sta::all_registers -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [clock_arrival $pin]
        }

        set best ""
        set best_count 0
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]] || [merged_fanout $inst] > 8} continue
            set name  [$inst getName]
            set delay [expr {[clock_arrival [get_pins $name/X]] - [clock_arrival [get_pins $name/A]]}]
            set count 0
            foreach sink [clock_cone $inst] {
                if {[string match *hypothesis*A_CLK $sink] || ![dict exists $arrival $sink]} { set count -1; break }
                set time [dict get $arrival $sink]
                if {$time - $delay < $floor} { set count -1; break }
                if {$time > $limit} { incr count }
            }
            if {$count > $best_count} {
                set best $inst
                set best_count $count
            }
        }
        if {$best eq ""} break

        puts "removed [$best getName], $best_count sinks over [format %.2f $limit] ns below it"
        lappend removed [$best getName]
        bypass_buffer $best
    }
    set late 0
    dict for {sink time} $arrival {
        if {$time > $limit} { incr late }
    }
    puts "register clock trim: $late sinks over [format %.2f $limit] ns remain, delay buffers removed: $removed"
    return $removed
}

# Registers that stay over the limit move to a leaf net of the same tree
# within 200 um whose sinks all arrive at least 0.1 ns under it and that has
# room under the fanout limit. The south channel's read registers stood
# 0.08 ns over at the end of a long branch (run P17).
proc leaf_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc move_late_registers {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack -max -corner slow

    # Leaf nets: driven by a buffer, loaded by registers only
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        set latest 0.0
        set loads 0
        set leaf 1
        foreach pin [$net getITerms] {
            if {$pin eq $driver} continue
            set master [[[$pin getInst] getMaster] getName]
            if {$master eq "sg13g2_antennanp"} continue
            incr loads
            if {![regexp {^sg13g2_sdf} $master]} {
                if {[$pin getNet] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} $master]
                    && [output_net [$pin getInst]] eq "NULL"} continue
                set leaf 0
                break
            }
            set latest [expr {max($latest, [clock_arrival [get_pins "[[$pin getInst] getName]/CLK"]])}]
        }
        if {$leaf && $loads} {
            lassign [$driver getAvgXY] found x y
            lappend leaves [list $net [leaf_root $net] $latest $loads $x $y]
        }
    }

    set moved 0
    foreach pin [sta::all_registers -clock_pins] {
        set time [clock_arrival $pin]
        if {$time <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} continue
        set net  [$iterm getNet]
        set root [leaf_root $net]
        lassign [$iterm getAvgXY] found px py
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $leaves]} {incr index} {
            lassign [lindex $leaves $index] leaf leaf_root latest loads x y
            if {$leaf eq $net || $leaf_root ne $root || $loads >= 8 || $latest > $limit - 0.1} continue
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$distance > 200} continue
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} continue
        set entry [lindex $leaves $best]
        $iterm disconnect
        $iterm connect [lindex $entry 0]
        lset leaves $best 3 [expr {[lindex $entry 3] + 1}]
        foreach changed [list $net [lindex $entry 0]] {
            if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
        }
        incr moved
    }
    puts "registers over [format %.2f $limit] ns moved to an earlier leaf: $moved"
    return $moved
}
