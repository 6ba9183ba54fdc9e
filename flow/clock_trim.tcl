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
        set arrival [dict create]
        foreach pin [sta::all_registers -clock_pins] {
            dict set arrival [get_full_name $pin] [clock_arrival $pin]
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
