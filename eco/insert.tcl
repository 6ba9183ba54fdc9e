# ============================================================================
# insert.tcl  Window sum ECO on the released final database
# ============================================================================

source flow/setup.tcl
source flow/regions.tcl
source flow/closure.tcl
read_db $::env(ECO_FROM)/6_final.odb
setup_design
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $flow_dir/eco_logic.tcl

set router_options [list -output_drc $flow_dir/reports/eco_insert_drc.rpt -droute_end_iter 64 -verbose 1]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The finish stage fills the rows again. The antenna and hold stages need
# the free sites, as they did in the released flow.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Registers by their RTL name, which the instance name holds up to the
# flop type that synthesis appended
array unset register
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm Q] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*?)\$_[A-Z0-9_]+_$} $name -> rtl_name]} continue
    if {[info exists register($rtl_name)]} { error "registers $rtl_name are not unique" }
    set register($rtl_name) $inst
}
proc register {name} {
    if {![info exists ::register($name)]} { error "register $name is not in the released netlist" }
    return $::register($name)
}
proc register_q {name} { return [[[register $name] findITerm Q] getNet] }

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return NULL
}
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr count }
    }
    return $count
}
# Hold delay cells are buffers too: the APB address ports, for one, enter
# through sg13g2_dlygate4sd3_1
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

# A signal and every net that a buffer repeats it on, from the net that a
# logic cell, register or port drives
proc signal_root {net} {
    while {[set source [driver $net]] ne "NULL" && [is_buffer $source]} {
        set net [[$source findITerm A] getNet]
    }
    return $net
}
proc signal_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [is_buffer $inst] && [[$pin getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

set touched [dict create]
proc connect {pin net} {
    if {[$pin getNet] ne "NULL"} {
        dict set ::touched [[$pin getNet] getName] 1
        $pin disconnect
    }
    $pin connect $net
    dict set ::touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Flops take the names that synthesis of the patched RTL gives them, so that
# the equivalence check pairs them by name. The pair sums, accumulator and
# window sum are registers of the peak detector.
set reference [open $flow_dir/1_synth.v]
set reference_text [read $reference]
close $reference
proc reference_name {rtl_name} {
    set pattern "\\\\[string map {. \\. [ \\[ ] \\]} $rtl_name](\\\$_\[A-Z0-9_\]+_) "
    if {![regexp $pattern $::reference_text -> suffix]} {
        error "the patched synthesis has no register $rtl_name"
    }
    return [string map {[ \\[ ] \\]} $rtl_name]$suffix
}

set bit_name [dict create {*}$eco_bit_names]
set port_bits [dict create]
foreach port $eco_ports {
    lassign $port name direction bits
    foreach bit $bits index [lsearch -all $bits *] {
        dict set port_bits $bit [list $name $index $direction]
    }
}

set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set new_cells {}
set new_flops {}
set bit_pins [dict create]
set bit_net  [dict create]
set number 0
foreach cell $eco_cells {
    lassign $cell yosys_name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    if {[$master isSequential]} {
        set q_bit [dict get $pins Q]
        set rtl_name u_peak.[dict get $bit_name $q_bit]
        set inst [odb::dbInst_create $block $scan_master [reference_name $rtl_name]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block $master window_sum_eco.cell$number]
        incr number
    }
    if {$inst eq "NULL"} { error "could not create the cell of $yosys_name" }
    lappend new_cells $inst
    dict for {pin bit} $pins {
        dict lappend bit_pins $bit [$inst findITerm $pin]
    }
}

# Nets inside the new logic
dict for {bit pins} $bit_pins {
    if {[dict exists $port_bits $bit]} continue
    set label n$bit
    if {[dict exists $bit_name $bit]} { set label [string map {[ _ ] ""} [dict get $bit_name $bit]] }
    set net [odb::dbNet_create $block window_sum_eco.${label}_net]
    dict set bit_net $bit $net
    foreach pin $pins { connect $pin $net }
}

# ----------------------------------------------------------------------------
# Ports of the new logic
# ----------------------------------------------------------------------------
# Each input port names the released signal, each output port the pin that
# it drives from now on.
proc port_bit {name index} {
    dict for {bit entry} $::port_bits {
        if {[lindex $entry 0] eq $name && [lindex $entry 1] == $index} { return $bit }
    }
    error "the new logic has no port $name\[$index\]"
}
proc signal_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}
proc d_pin {register_name} { return [[register $register_name] findITerm D] }

set inputs  [dict create]
set outputs [dict create]
set input_home [dict create]
proc bind_input {port index net {home ""}} {
    dict set ::inputs [port_bit $port $index] $net
    if {$home ne ""} { dict set ::input_home [port_bit $port $index] [register $home] }
}
proc bind_output {port index pin} { dict set ::outputs [port_bit $port $index] $pin }

# Each input is placed by its released load nearest to the register that
# it joins: the pair stage, the held response or the APB transfer control
set peak_home "u_peak.pair_value\[0\]\[0\]"
set core_home u_core_regs.access_error
set apb_home  u_apb.apb_pready
for {set bit 0} {$bit < 64} {incr bit} {
    bind_input hypothesis_read_data $bit [register_q "u_bank_hypothesis.read_data\[$bit\]"] $peak_home
}
bind_input word_valid 0 [register_q u_peak.word_valid] $peak_home
for {set bit 0} {$bit < 3} {incr bit} { bind_input state $bit [register_q "u_peak.state\[$bit\]"] $peak_home }
for {set bit 0} {$bit < 8} {incr bit} { bind_input scan_address $bit [register_q "u_peak.scan_address\[$bit\]"] $peak_home }
bind_input core_up            0 [register_q u_core_regs.core_up] $core_home
bind_input apb_up_synced      0 [register_q u_core_regs.u_apb_up_sync/q] $core_home
bind_input request_synced     0 [register_q u_core_regs.u_request_sync/q] $core_home
bind_input access_acknowledge 0 [register_q u_core_regs.access_acknowledge] $core_home
bind_input reference_request  0 [register_q u_core_regs.reference_request] $core_home
bind_input hypothesis_request 0 [register_q u_core_regs.hypothesis_request] $core_home
for {set bit 0} {$bit < 2} {incr bit} { bind_input hypothesis_wait $bit [register_q "u_core_regs.hypothesis_wait\[$bit\]"] $core_home }
for {set bit 0} {$bit < 12} {incr bit} {
    bind_input access_address $bit [register_q "u_apb.access_address\[$bit\]"] $core_home
    bind_input apb_paddr      $bit [signal_port "apb_paddr\[$bit\]"] $apb_home
}
bind_input apb_psel           0 [signal_port apb_psel] $apb_home
bind_input apb_pready         0 [register_q u_apb.apb_pready] $apb_home
bind_input settled            0 [register_q "u_apb.settle\[1\]"] $apb_home
bind_input pending            0 [register_q u_apb.pending] $apb_home
bind_input core_up_synced     0 [register_q u_apb.u_core_up_sync/q] $apb_home
bind_input apb_up             0 [register_q u_apb.apb_up] $apb_home
bind_input acknowledge_synced 0 [register_q u_apb.u_acknowledge_sync/q] $apb_home

# Next-state pins that the new logic takes over
proc take_over {next_port patched_port index pin} {
    bind_input  $next_port $index [$pin getNet]
    bind_output $patched_port $index $pin
}
for {set bit 0} {$bit < 26} {incr bit} {
    take_over read_data_next read_data_patched $bit [d_pin "u_core_regs.access_read_data\[$bit\]"]
}
take_over error_next          error_patched          0 [d_pin u_core_regs.access_error]
take_over pready_next         pready_patched         0 [d_pin u_apb.apb_pready]
take_over pslverr_next        pslverr_patched        0 [d_pin u_apb.apb_pslverr]
take_over pending_next        pending_patched        0 [d_pin u_apb.pending]
take_over access_request_next access_request_patched 0 [d_pin u_apb.access_request]

set access_gate NULL
foreach inst [$block getInsts] {
    if {[string match "u_apb.u_access_gate/*" [$inst getName]] && [$inst findITerm GATE] ne "NULL"} { set access_gate $inst }
}
if {$access_gate eq "NULL"} { error "the request clock gate of the APB side is not in the netlist" }
take_over start_core start_core_patched 0 [$access_gate findITerm GATE]

# Clocks, reset and the scan enable are wired after placement
set beat_flop [register "u_peak.report_beat0\[0\]"]
set pair_flop [register "u_peak.pair_value\[0\]\[0\]"]
set tree_ports [dict create \
    [port_bit search_clk 0] [signal_root [[$pair_flop findITerm CLK] getNet]] \
    [port_bit report_clk 0] [signal_root [[$beat_flop findITerm CLK] getNet]] \
    [port_bit rst_n 0]      [signal_root [[$beat_flop findITerm RESET_B] getNet]]]

dict for {bit entry} $port_bits {
    if {![dict exists $inputs $bit] && ![dict exists $outputs $bit] && ![dict exists $tree_ports $bit]} {
        error "port [lindex $entry 0]\[[lindex $entry 1]\] of the new logic is not bound"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, the released
# ones fixed, repeated until the new cells settle. The clock, reset and scan
# enable trees are left out, because they reach every flop.
set index_of [dict create]
foreach inst $new_cells index [lsearch -all $new_cells *] { dict set index_of $inst $index }

# An input is anchored at the mean of the released cells that read it, the
# logic that the new cells join, and an output at the register it drives.
proc load_center {net} {
    set x 0
    set y 0
    set count 0
    foreach signal_net [signal_nets [signal_root $net]] {
        foreach pin [$signal_net getITerms] {
            if {![$pin isInputSignal] || [is_buffer [$pin getInst]] || [$pin getInst] in $::new_cells} continue
            lassign [center [$pin getInst]] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if {!$count} { error "signal [$net getName] has no load" }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc load_near {net home} {
    set target [center $home]
    set best ""
    foreach signal_net [signal_nets [signal_root $net]] {
        foreach pin [$signal_net getITerms] {
            if {![$pin isInputSignal] || [is_buffer [$pin getInst]] || [$pin getInst] in $::new_cells} continue
            set here [center [$pin getInst]]
            if {$best eq "" || [distance $here $target] < [distance $best $target]} { set best $here }
        }
    }
    if {$best eq ""} { error "signal [$net getName] has no load" }
    return $best
}
set anchors [dict create]
dict for {bit net} $inputs {
    if {[dict exists $input_home $bit]} {
        dict set anchors $bit [load_near $net [dict get $input_home $bit]]
    } else {
        dict set anchors $bit [load_center $net]
    }
}
dict for {bit pin} $outputs { dict set anchors $bit [center [$pin getInst]] }

set net_bit [dict create]
dict for {bit net} $bit_net { dict set net_bit [$net getName] $bit }
set neighbours {}
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $net_bit [$net getName]]} {
            set bit [dict get $net_bit [$net getName]]
            foreach other [dict get $bit_pins $bit] {
                if {[$other getInst] ne $inst} { lappend moving [dict get $index_of [$other getInst]] }
            }
        }
    }
    lappend neighbours [list $fixed $moving]
}
# Pins on ports of the new logic. The gate that now drives a released
# register's D pin is drawn to that register four times as strongly, so
# that it lands beside it as the last gate of the released path.
dict for {bit pins} $bit_pins {
    if {![dict exists $anchors $bit]} continue
    set weight [expr {[dict exists $outputs $bit] ? 4 : 1}]
    foreach pin $pins {
        set index [dict get $index_of [$pin getInst]]
        set entry [lindex $neighbours $index]
        lset neighbours $index 0 [concat [lindex $entry 0] [lrepeat $weight [dict get $anchors $bit]]]
    }
}

set sum_x 0
set sum_y 0
dict for {bit point} $anchors {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
set start [list [expr {$sum_x / [dict size $anchors]}] [expr {$sum_y / [dict size $anchors]}]]
proc settle {positions pinned rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next {}
        foreach entry $::neighbours position $positions index [lsearch -all $positions *] {
            if {[dict exists $pinned $index]} {
                lappend next [dict get $pinned $index]
                continue
            }
            lassign $entry fixed moving
            set points [concat $fixed [lmap other $moving {lindex $positions $other}]]
            if {![llength $points]} { lappend next $position; continue }
            set x 0
            set y 0
            foreach point $points {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            lappend next [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set positions $next
    }
    return $positions
}
set positions [settle [lrepeat [llength $new_cells] $start] {} 60]

# The mean positions pull the whole peak detector datapath to one point,
# and legalized from there its cells scattered over 300 um (accumulator
# -3.0 ns on estimates). Its registers are therefore set out bit by bit,
# one row a bit and one column a register, around the flops' mean, and the
# logic settles again between them.
set flop_x 0
set flop_y 0
foreach flop $new_flops {
    lassign [lindex $positions [dict get $index_of $flop]] x y
    incr flop_x $x
    incr flop_y $y
}
set flop_x [expr {$flop_x / [llength $new_flops]}]
set flop_y [expr {$flop_y / [llength $new_flops]}]

# Free sites of the released rows
set occupancy_skip [dict create]
foreach inst $new_cells { dict set occupancy_skip $inst 1 }
set rows [$block getRows]
set row_of_y [dict create]
foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    dict set row_of_y $row_y $row
}
set row_ys [lsort -integer [dict keys $row_of_y]]
set row_height [[[lindex $rows 0] getSite] getHeight]
proc occupy {box} {
    foreach row_y $::row_ys {
        if {$row_y + $::row_height <= [lindex $box 1] || $row_y >= [lindex $box 3]} continue
        lappend ::occupied($row_y) [list [lindex $box 0] [lindex $box 2]]
    }
}
proc build_occupancy {skip} {
    array unset ::occupied
    foreach row_y $::row_ys { set ::occupied($row_y) {} }
    foreach inst [$::block getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region $::channels {
        occupy $region
    }
    foreach row_y $::row_ys {
        set ::occupied($row_y) [lsort -integer -index 0 $::occupied($row_y)]
    }
}
# The bank channels carry the banks' pins, and with the array in one of
# them the global router's maze stage ran for over 20 minutes, so no new
# cell goes into a channel.
set channels {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
build_occupancy $occupancy_skip

# Around the peak detector some 65% of the sites are used, in gaps of a few
# sites, and the adders' cells landed up to 400 um apart (word sum -8.6 ns
# on estimates). The array therefore goes to the nearest 120 um square
# with at least half of its sites free.
proc used_fraction {x0 y0 size} {
    set used 0
    set total 0
    foreach row_y $::row_ys {
        if {$row_y < $y0 || $row_y >= $y0 + $size} continue
        incr total $size
        foreach interval $::occupied($row_y) {
            lassign $interval a b
            set overlap [expr {min($b, $x0 + $size) - max($a, $x0)}]
            if {$overlap > 0} { incr used $overlap }
        }
    }
    return [expr {$total ? double($used) / $total : 1.0}]
}
set window [expr {120 * $dbu}]
set best_window ""
set die [$block getCoreArea]
# The square is kept within reach of the leaves of the peak detector's
# clock. With the array 364 um north of them, the new branch put the new
# flops' clock 0.5 ns late (skew 0.827 ns).
set leaf_box {}
foreach net [signal_nets [dict get $tree_ports [port_bit search_clk 0]]] {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer $source]} continue
    lassign [center $source] x y
    if {![llength $leaf_box]} { set leaf_box [list $x $y $x $y] }
    set leaf_box [list [expr {min($x, [lindex $leaf_box 0])}] [expr {min($y, [lindex $leaf_box 1])}] \
                       [expr {max($x, [lindex $leaf_box 2])}] [expr {max($y, [lindex $leaf_box 3])}]]
}
set candidates {}
for {set x [$die xMin]} {$x + $window <= [$die xMax]} {incr x [expr {20 * $dbu}]} {
    for {set y [$die yMin]} {$y + $window <= [$die yMax]} {incr y [expr {20 * $dbu}]} {
        lappend candidates [list [distance [list [expr {$x + $window / 2}] [expr {$y + $window / 2}]] [list $flop_x $flop_y]] $x $y]
    }
}
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap x y
    lassign $leaf_box lx0 ly0 lx1 ly1
    set cx [expr {$x + $window / 2}]
    set cy [expr {$y + $window / 2}]
    if {$cx < $lx0 - $window || $cx > $lx1 + $window || $cy < $ly0 - $window || $cy > $ly1 + $window} continue
    if {[used_fraction $x $y $window] <= 0.5} {
        set best_window [list $gap [expr {$x + $window / 2}] [expr {$y + $window / 2}]]
        break
    }
}
if {$best_window eq ""} { error "no 120 um square with half of its sites free near the peak detector's clock leaves" }
puts "flop array at [lrange $best_window 1 2], [expr {[lindex $best_window 0] / $dbu}] um from the flops' mean"
lassign $best_window -> flop_x flop_y
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set columns {field_sum 0 field_carry 1 word_sum 2 window_accumulator 3 window_sum 4}
set pinned [dict create]
foreach flop $new_flops {
    set name [string map {\\ ""} [$flop getName]]
    regexp {^u_peak\.([a-z_]+)((?:\[\d+\])+)} $name -> flop_register indices
    set bit [lindex [regexp -all -inline {\d+} $indices] end]
    set x [expr {$flop_x + round(([dict get $columns $flop_register] - 2) * 20 * $dbu)}]
    set y [expr {$flop_y + round(($bit - 13) * $row_height)}]
    dict set pinned [dict get $index_of $flop] [list $x $y]
}
set positions [settle $positions $pinned 60]
foreach inst $new_cells position $positions {
    $inst setLocation {*}$position
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Released signals
# ----------------------------------------------------------------------------
# A pin joins the net of its signal that is nearest and under the kit's
# fanout limit of eight. Where every net of the signal is full, a buffer
# takes over the nearest released load and the new pin together.
set max_fanout 8
set added_buffers [dict create]
proc new_buffer {master_name name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    dict incr ::added_buffers $master_name
    return $inst
}

set split_number 0
proc attach_signal {pin nets} {
    set location [center [$pin getInst]]

    # The net whose nearest load is nearest to the pin carries the signal
    # where the pin is
    set best NULL
    set best_load NULL
    set best_distance 0
    foreach net $nets {
        # A port's own net feeds only its input buffer
        if {[llength [$net getBTerms]]} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq [$pin getInst]} continue
            set gap [distance [center [$load getInst]] $location]
            if {$best eq "NULL" || $gap < $best_distance} {
                set best $net
                set best_load $load
                set best_distance $gap
            }
        }
    }
    if {$best eq "NULL"} { error "signal of [$pin getName] has no load to join" }
    if {[load_count $best] < $::max_fanout} {
        connect $pin $best
        return
    }
    set buffer [new_buffer sg13g2_buf_2 window_sum_eco.split$::split_number [center [$best_load getInst]]]
    set output [odb::dbNet_create $::block window_sum_eco.split${::split_number}_net]
    incr ::split_number
    connect $best_load $output
    connect [$buffer findITerm A] $best
    connect [$buffer findITerm X] $output
    connect $pin $output
}

dict for {bit net} $inputs {
    foreach pin [dict get $bit_pins $bit] { attach_signal $pin [signal_nets [signal_root $net]] }
}
dict for {bit pin} $outputs {
    set pins [dict get $bit_pins $bit]
    if {[llength $pins] != 1} { error "output bit $bit of the new logic has [llength $pins] pins" }
    set net [odb::dbNet_create $block window_sum_eco.[lindex [dict get $port_bits $bit] 0]_[lindex [dict get $port_bits $bit] 1]_net]
    connect [lindex $pins 0] $net
    connect $pin $net
}

# ----------------------------------------------------------------------------
# Trees to the new flops
# ----------------------------------------------------------------------------
# New sinks join a leaf of their clock's tree within reach that has room.
# The rest get new leaf buffers in groups of eight, each beside a released
# leaf buffer of the same size and driven by that buffer's own parent, so
# that every sink keeps the same number of buffers from the root. Reset
# and scan enable sinks do the same on their trees, with no rule on depth.
proc group_pins {pins reach} {
    set groups {}
    while {[llength $pins]} {
        set seed [lindex $pins 0]
        set seed_location [center [$seed getInst]]
        set ranked [lsort -integer -index 0 [lmap pin $pins {list [distance [center [$pin getInst]] $seed_location] $pin}]]
        set group {}
        foreach entry $ranked {
            if {[llength $group] < $::max_fanout && [lindex $entry 0] <= 2 * $reach} { lappend group [lindex $entry 1] }
        }
        lappend groups $group
        set pins [lmap pin $pins {expr {$pin in $group ? [continue] : $pin}}]
    }
    return $groups
}
proc group_center {group} {
    set x 0
    set y 0
    foreach pin $group {
        lassign [center [$pin getInst]] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Where no leaf near a group has a parent with room, a new branch buffer
# beside the nearest branch buffer with room above it starts a new parent,
# and the leaf nearest to the group is the model for the new leaf.
set branch_number 0
proc new_clock_branch {leaves location} {
    set nearest NULL
    set model NULL
    foreach net $leaves {
        set leaf [driver $net]
        set branch [driver [[$leaf findITerm A] getNet]]
        if {[load_count [[$branch findITerm A] getNet]] >= $::max_fanout} continue
        if {$nearest eq "NULL" || [distance [center $leaf] $location] < [distance [center $model] $location]} {
            set nearest $branch
            set model $leaf
        }
    }
    if {$nearest eq "NULL"} {
        foreach net $leaves {
            set leaf [driver $net]
            set branch [driver [[$leaf findITerm A] getNet]]
            puts "leaf [$leaf getName] branch [$branch getName] [[$branch getMaster] getName] above [load_count [[$branch findITerm A] getNet]]"
        }
        error "no clock branch with room above it near $location"
    }
    set branch [new_buffer [[$nearest getMaster] getName] window_sum_eco.clock_branch$::branch_number $location]
    set output [odb::dbNet_create $::block window_sum_eco.clock_branch${::branch_number}_net]
    incr ::branch_number
    connect [$branch findITerm A] [[$nearest findITerm A] getNet]
    connect [$branch findITerm X] $output
    return [list $model $output]
}

# A new clock leaf takes the size that the released leaves of its tree
# use most for the same number of sinks, so that its sinks see the same
# slew and arrival as theirs
proc leaf_master {leaves sinks} {
    set votes [dict create]
    foreach net $leaves {
        set leaf [driver $net]
        if {[string match window_sum_eco.* [$leaf getName]]} continue
        set gap [expr {abs([load_count $net] - $sinks)}]
        dict lappend votes $gap [[$leaf getMaster] getName]
    }
    set closest [lindex [lsort -integer [dict keys $votes]] 0]
    set counts [dict create]
    foreach master [dict get $votes $closest] { dict incr counts $master }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set leaf_number 0
proc attach_tree {pins root reach kind} {
    set nets [signal_nets $root]
    set leaves {}
    foreach net $nets {
        if {[driver $net] eq "NULL" || ![is_buffer [driver $net]]} continue
        set sinks_only 1
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [is_buffer [$load getInst]]} { set sinks_only 0 }
        }
        if {$sinks_only} { lappend leaves $net }
    }
    set waiting {}
    foreach pin $pins {
        set location [center [$pin getInst]]
        set best NULL
        foreach net $leaves {
            if {[load_count $net] >= $::max_fanout} continue
            set here [center [driver $net]]
            if {[distance $here $location] > $reach} continue
            if {$best eq "NULL" || [distance $here $location] < [distance [center [driver $best]] $location]} { set best $net }
        }
        if {$best eq "NULL"} {
            lappend waiting $pin
        } else {
            connect $pin $best
        }
    }
    foreach group [group_pins $waiting $reach] {
        set location [group_center $group]
        set sibling NULL
        foreach net $leaves {
            set parent [[[driver $net] findITerm A] getNet]
            if {$kind eq "clock" && [load_count $parent] >= $::max_fanout} continue
            if {$sibling eq "NULL" || [distance [center [driver $net]] $location] < [distance [center $sibling] $location]} {
                set sibling [driver $net]
            }
        }
        if {$sibling eq "NULL" || [distance [center $sibling] $location] > 6 * $reach} {
            if {$kind ne "clock"} { error "no $kind leaf buffer near $location" }
            lassign [new_clock_branch $leaves $location] sibling parent
            puts "new branch for [llength $group] pins at $location, sibling [$sibling getName]"
        } else {
            set parent [[$sibling findITerm A] getNet]
        }
        if {[load_count $parent] >= $::max_fanout} {
            set parent NULL
            foreach net $nets {
                if {[load_count $net] >= $::max_fanout || [driver $net] eq "NULL"} continue
                if {$parent eq "NULL" || [distance [center [driver $net]] $location] < [distance [center [driver $parent]] $location]} { set parent $net }
            }
            if {$parent eq "NULL"} { error "no $kind net with room near $location" }
        }
        set master [[$sibling getMaster] getName]
        if {$kind eq "clock"} { set master [leaf_master $leaves [llength $group]] }
        set buffer [new_buffer $master window_sum_eco.${kind}_leaf$::leaf_number $location]
        set output [odb::dbNet_create $::block window_sum_eco.${kind}_leaf${::leaf_number}_net]
        incr ::leaf_number
        connect [$buffer findITerm A] $parent
        connect [$buffer findITerm X] $output
        foreach pin $group { connect $pin $output }
        puts "new $kind leaf [$buffer getName] at $location with [llength $group] sinks, parent [$parent getName] now [load_count $parent]"
        lappend leaves $output
    }
}

set scan_enable_root [signal_root [[$beat_flop findITerm SCE] getNet]]
dict for {bit root} $tree_ports {
    set kind [expr {[lindex [dict get $port_bits $bit] 0] eq "rst_n" ? "reset" : "clock"}]
    attach_tree [dict get $bit_pins $bit] $root [expr {($kind eq "clock" ? 60 : 150) * $dbu}] $kind
}
attach_tree [lmap flop $new_flops {$flop findITerm SCE}] $scan_enable_root [expr {150 * $dbu}] scan_enable

# ----------------------------------------------------------------------------
# Legalization and repair of the new logic
# ----------------------------------------------------------------------------
# Only the new cells move. Legalized straight from the mean positions, the
# 565 cells spread over some 200 um, and the accumulator's adder read
# -5.3 ns at the slow corner on 0.5 ns slews. The detailed placer's
# improvement pass therefore shortens their wires, and repair then sizes the
# new logic alone, with every released cell and net kept as it is, before
# the new cells are legalized again. Repair does not buffer: its buffers,
# legalized apart, made chains of up to 40 cells (-5.6 ns).
set new_set [dict create]
foreach inst $new_cells { dict set new_set $inst 1 }
lift_regions
clear_column
set fixed {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
# Each new cell takes the free sites nearest to its target, in order: the
# flops at their places in the array, then the gates that drive a released
# register beside that register, then the gates that drive a new flop
# beside it, then the rest at their mean positions. The detailed placer
# then only checks the result.
proc place_near {inst target} {
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    set nearest [expr {max(0, min([llength $::row_ys] - 1, ($ty - [lindex $::row_ys 0]) / $::row_height))}]
    set order [list $nearest]
    for {set step 1} {$step < [llength $::row_ys]} {incr step} {
        if {$nearest - $step >= 0} { lappend order [expr {$nearest - $step}] }
        if {$nearest + $step < [llength $::row_ys]} { lappend order [expr {$nearest + $step}] }
    }
    foreach index $order {
        set row_y [lindex $::row_ys $index]
        set dy [expr {abs($row_y - $ty)}]
        if {$best ne "" && $dy > $best_cost + $::row_height} break
        set row [dict get $::row_of_y $row_y]
        lassign [$row getOrigin] row_x
        set site [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set start $row_x
        foreach interval [concat $::occupied($row_y) [list [list $row_end $row_end]]] {
            lassign $interval x0 x1
            set low  [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
            set high [expr {$row_x + (($x0 - $width - $row_x) / $site) * $site}]
            if {$high >= $low} {
                set x [expr {min(max($tx, $low), $high)}]
                set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
                if {$x < $low} { set x $low }
                set cost [expr {abs($x - $tx) + $dy}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $x $row_y $row]
                    set best_cost $cost
                }
            }
            set start [expr {max($start, $x1)}]
        }
    }
    if {$best eq ""} { error "no free site for [$inst getName]" }
    lassign $best x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::occupied($y) [list $x [expr {$x + $width}]]
    set ::occupied($y) [lsort -integer -index 0 $::occupied($y)]
}

set placed [dict create]
foreach flop $new_flops {
    place_near $flop [$flop getLocation]
    dict set placed $flop 1
}
dict for {bit pin} $outputs {
    foreach driver [dict get $bit_pins $bit] {
        set inst [$driver getInst]
        if {![dict exists $placed $inst]} {
            place_near $inst [center [$pin getInst]]
            dict set placed $inst 1
        }
    }
}
foreach flop $new_flops {
    set net [[$flop findITerm D] getNet]
    set source [driver $net]
    if {$source ne "NULL" && [dict exists $new_set $source] && ![dict exists $placed $source]} {
        place_near $source [$flop getLocation]
        dict set placed $source 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        place_near $inst [$inst getLocation]
        dict set placed $inst 1
    }
}
detailed_placement

set ::clock_tree_built 1
read_constraints constraints/func.sdc
foreach inst $fixed { $inst setDoNotTouch 1 }
set released_nets {}
foreach net [$block getNets] {
    if {![string match window_sum_eco.* [$net getName]]} {
        $net setDoNotTouch 1
        lappend released_nets $net
    }
}
estimate_parasitics -placement
set setup_placed [sta::worst_slack -max -corner slow]
set sizes [dict create]
foreach inst $new_cells { dict set sizes $inst [[$inst getMaster] getName] }
repair_design
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
foreach inst $fixed { $inst setDoNotTouch 0 }
foreach net $released_nets { $net setDoNotTouch 0 }

# Buffers that repair added, and cells that it sized up, take the free
# sites nearest to where repair put them
set moved [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst] && [$inst getPlacementStatus] in {PLACED UNPLACED NONE}} {
        lappend new_cells $inst
        dict set new_set $inst 1
        dict incr added_buffers [[$inst getMaster] getName]
        dict set moved $inst 1
    } elseif {[dict exists $sizes $inst] && [dict get $sizes $inst] ne [[$inst getMaster] getName]} {
        dict set moved $inst 1
    }
}
build_occupancy $moved
foreach inst [dict keys $moved] {
    place_near $inst [$inst getLocation]
}
detailed_placement
estimate_parasitics -placement
set setup_repaired [sta::worst_slack -max -corner slow]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $flow_dir/reports/eco_insert_timing.rpt

restore_regions
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The new flops are spliced in between two released flops of each clk chain,
# at the link nearest to them, in the numbers that keep the seven clk chains
# within one flop of each other. Links at a synchronizer are left alone.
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
            set next [scan_successor [[$inst findITerm X] getNet] $chain [expr {$depth + 1}]]
            if {[llength $next]} { lappend found $next }
        }
    }
    if {[llength $found] > 1} { error "chain $chain forks at net [$net getName]" }
    return [lindex $found 0]
}
proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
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

set lengths_before {}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members [trace_chain $chain]
    lappend chains $members
    lappend lengths_before [llength $members]
}
set clk_lengths [lrange $lengths_before 0 6]
set total [expr [join $clk_lengths +] + [llength $new_flops]]
set base [expr {$total / 7}]
set longer [expr {$total % 7}]

# Longest chains keep the extra flop, so that no chain has to lose one
set order [lsort -integer -decreasing -indices $clk_lengths]
set quota [lrepeat 7 0]
foreach chain $order rank [lsearch -all $order *] {
    set target [expr {$base + ($rank < $longer ? 1 : 0)}]
    set extra [expr {$target - [lindex $clk_lengths $chain]}]
    if {$extra < 0} { error "chain $chain already holds [lindex $clk_lengths $chain] flops, above $target" }
    lset quota $chain $extra
}

set remaining $new_flops
set spliced {}
for {set chain 0} {$chain < 7} {incr chain} {
    set count [lindex $quota $chain]
    if {!$count} continue
    set centre [group_center [lmap flop $remaining {$flop findITerm Q}]]
    set members [lindex $chains $chain]
    set best -1
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
        set from [lindex $members $index]
        set to   [lindex $members [expr {$index + 1}]]
        if {[regexp {sync} [$from getName]] || [regexp {sync} [$to getName]]} continue
        set gap [expr {[distance [center $from] $centre] + [distance [center $to] $centre]}]
        if {$best < 0 || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    set from [lindex $members $best]
    set to   [lindex $members [expr {$best + 1}]]

    # Nearest-neighbour order from the link's first flop
    set ranked [lsort -integer -index 0 [lmap flop $remaining {list [distance [center $flop] [center $from]] $flop}]]
    set pool [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]
    set remaining [lmap entry [lrange $ranked $count end] {lindex $entry 1}]
    set path {}
    set here [center $from]
    while {[llength $pool]} {
        set next [lindex [lsort -integer -index 0 [lmap flop $pool {list [distance [center $flop] $here] $flop}]] 0 1]
        lappend path $next
        set here [center $next]
        set pool [lmap flop $pool {expr {$flop eq $next ? [continue] : $flop}}]
    }

    set scan_net [[$to findITerm SCD] getNet]
    foreach flop $path {
        connect [$flop findITerm SCD] $scan_net
        set scan_net [[$flop findITerm Q] getNet]
    }
    connect [$to findITerm SCD] $scan_net
    lappend spliced "$chain:[llength $path]@[$from getName]"
}
if {[llength $remaining]} { error "[llength $remaining] new flops are on no chain" }

set lengths_after {}
set table [open $flow_dir/reports/scan_chains.txt w]
puts $table [format "# %-5s %8s  %s" chain position instance]
for {set chain 0} {$chain < 8} {incr chain} {
    set members [trace_chain $chain]
    lappend lengths_after [llength $members]
    set index 0
    foreach inst $members {
        puts $table [format "%-7d %8d  %s" $chain $index [$inst getName]]
        incr index
    }
}
close $table
set clk_after [lrange $lengths_after 0 6]
if {[tcl::mathfunc::max {*}$clk_after] - [tcl::mathfunc::min {*}$clk_after] > 1} {
    error "clk chains are unbalanced after the splice: $clk_after"
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# Released wires on Metal1 to Metal2 over a new cell block its pins. Routed
# around them, the router started from 17,883 violations and was stopped in
# its second pass, so those nets are routed again as well.
set bin [expr {20 * $dbu}]
array unset cell_bins
foreach inst $new_cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            lappend cell_bins($x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc over_new_cell {box} {
    set bin $::bin
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            if {![info exists ::cell_bins($x,$y)]} continue
            foreach cell $::cell_bins($x,$y) {
                lassign $cell x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
            }
        }
    }
    return 0
}
set low_layers {Metal1 Via1 Metal2}
set path_itr   [odb::new_dbWirePathItr]
set wire_path  [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set blocking 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
    set hit 0
    $path_itr begin $wire
    while {!$hit && [$path_itr getNextPath $wire_path]} {
        while {!$hit && [$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[[$via getBottomLayer] getName] in $low_layers && [over_new_cell [$shape getBox]]} { set hit 1 }
            } elseif {[[$shape getTechLayer] getName] in $low_layers && [over_new_cell [$shape getBox]]} {
                set hit 1
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] 1
        incr blocking
    }
}
puts "released nets with wires over new cells: $blocking"
write_db $flow_dir/5_3_eco2_placed.odb

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
global_route -end_incremental

file delete -force [dict get $router_options -output_drc]
detailed_route {*}$router_options
set violations [clear_markers [dict get $router_options -output_drc] $router_options]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {[catch {
    set logic_cells [expr {[llength $eco_cells] - [llength $new_flops]}]
    set summary [open $flow_dir/reports/eco_insert.rpt w]
    puts $summary [format "%-28s %10d" "fill cells removed" $fill_removed]
    puts $summary [format "%-28s %10d" "new flops" [llength $new_flops]]
    puts $summary [format "%-28s %10d" "new logic cells" $logic_cells]
    dict for {master count} $added_buffers {
        puts $summary [format "%-28s %10d" "buffers added ($master)" $count]
    }
    puts $summary [format "%-28s %10d" "cells added" [llength $new_cells]]
    puts $summary [format "%-28s %10d" "nets over new cells" $blocking]
    puts $summary [format "%-28s %10d" "nets routed again" [dict size $touched]]
    puts $summary [format "%-28s %10d" "router violations" $violations]
    puts $summary [format "%-28s %10.3f ns" "new logic setup, placed" $setup_placed]
    puts $summary [format "%-28s %10.3f ns" "new logic setup, repaired" $setup_repaired]
    puts $summary [format "%-28s %s" "chains before" $lengths_before]
    puts $summary [format "%-28s %s" "chains after" $lengths_after]
    puts $summary [format "%-28s %s" "splices" $spliced]
    close $summary
} message]} {
    puts $::errorInfo
    error "report: $message"
}
puts [exec cat $flow_dir/reports/eco_insert.rpt]
if {$violations} {
    error "$violations router markers remain, see [dict get $router_options -output_drc]"
}

save_stage 5_3_eco2
