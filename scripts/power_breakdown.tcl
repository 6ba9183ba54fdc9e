# ============================================================================
# power_breakdown.tcl  Typical-corner power by unit, gate, tree and bus
# ============================================================================

# Run as openroad -threads 4 -exit scripts/power_breakdown.tcl with
#   POWER_DB        database (placed, routed or final)
#   POWER_ACTIVITY  SAIF or VCD of the workload run
#   POWER_OUT       folder for the tables
#   POWER_SPEF      extracted parasitics at the typical corner (optional)
#   POWER_SCOPE     scope of the design in the activity file (rishi_acq_tb/dut)

proc fail {message} {
    puts "$message"
    puts "POWER BREAKDOWN FAIL"
    exit 1
}

foreach name {POWER_DB POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {POWER_DB POWER_ACTIVITY} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "$name $::env($name) is missing or empty"
    }
}
set spef  [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "rishi_acq_tb/dut"}]
set out   $::env(POWER_OUT)
file mkdir $out

set script_dir   [file dirname [file normalize [info script]]]
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
set voltage 1.20
define_corners typ
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set scene [sta::find_scene typ]

# The constraints are read by the flow's own procedure, taken from its setup
# file, because sourcing that file would define the slow and fast corners.
set file [open $script_dir/../flow/setup.tcl]
set text [read $file]
close $file
set start [string first "\nproc read_constraints " $text]
if {$start < 0} { fail "flow/setup.tcl has no read_constraints" }
set definition ""
foreach line [split [string range $text [expr {$start + 1}] end] \n] {
    append definition $line \n
    if {[info complete $definition]} break
}
eval $definition
read_constraints $script_dir/../constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Without a SPEF the placement estimate uses the flow's wire models with the
# slow corner's 1.12 taken out.
if {$spef ne ""} {
    if {![file readable $spef] || [file size $spef] == 0} { fail "POWER_SPEF $spef is missing or empty" }
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    }
    if {$unplaced > 0} { fail "$unplaced instances are not placed, so there is no placement estimate" }
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {2.834E-04 / 1.12}]
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance [expr {2.363E-04 / 1.12}]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# read_saif stops on a '/' in a name (STA-0169, even escaped), and the netlist
# has such names (u_apb.u_access_gate/u_gate). A SAIF is therefore read here,
# line by line, and every pin of a cell and every port under the scope is
# annotated with set_power_activity. Deeper levels hold cell internals.
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set sta_cell([string map {\\ {}} [$inst getName]]) $cell
}
set activity $::env(POWER_ACTIVITY)
if {[string match *.vcd $activity]} {
    read_vcd -scope $scope $activity
} else {
    set file [open $activity]
    set path {}
    set duration ""
    set saif_pins 0
    set saif_missing 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\).*\(TC ([0-9]+)\)} $line -> name low high toggles]} {
            set owner [lrange $path 0 end-1]
            set saif_level [llength $owner]
            if {$saif_level < $depth || $saif_level > $depth + 1 || [lrange $owner 0 [expr {$depth - 1}]] ne $scope_path} continue
            set name [string map {\\ {}} $name]
            if {$saif_level == $depth} {
                set object [get_ports -quiet $name]
                set option -input_ports
            } elseif {[info exists sta_cell([lindex $owner end])]} {
                set object [$sta_cell([lindex $owner end]) find_pin $name]
                set option -pins
            } else {
                incr saif_missing
                continue
            }
            if {$object eq "" || $object eq "NULL"} continue
            if {$option eq "-input_ports" && [get_property $object direction] ne "input"} continue
            set duty [expr {($low + $high) > 0 ? double($high) / ($low + $high) : 0.0}]
            set_power_activity $option $object -density [expr {$toggles / $duration}] -duty $duty
            incr saif_pins
        } elseif {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {[regexp {^\s*\(NET} $line]} {
            lappend path NET
        } elseif {[regexp {^\s*\)\s*$} $line]} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\s*\(DURATION ([0-9.]+)\)} $line -> value]} {
            set duration_value $value
        } elseif {[regexp {^\s*\(TIMESCALE ([0-9.]+) *(ps|ns|fs|us)\)} $line -> number time_unit]} {
            set unit_ns [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $time_unit]}]
        }
        if {$duration eq "" && [info exists duration_value] && [info exists unit_ns]} {
            set duration [expr {$duration_value * $unit_ns}]
            set scope_path [split $scope /]
            set depth [llength $scope_path]
        }
    }
    close $file
    if {$duration eq "" || $duration <= 0} { fail "$activity has no duration or timescale" }
    if {$saif_pins == 0} { fail "$activity has no pin of a cell under $scope" }
    puts "activity: $saif_pins pins and ports annotated from $activity, $saif_missing entries of instances not in the design"
}

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set file [open $out/annotation.txt w]
puts -nonewline $file $annotation
close $file

# Sign-off asks for 95% of pins annotated, and so does this breakdown
set pins 0
set unannotated ""
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
        fail "unparsed line of the activity annotation report: $line"
    }
    incr pins $count
    if {$origin eq "unannotated"} { set unannotated $count }
}
if {$pins == 0 || $unannotated eq ""} { fail "the activity annotation report has no pin count, see $out/annotation.txt" }
set annotated [expr {$pins - $unannotated}]
set percent [format %.1f [expr {100.0 * $annotated / $pins}]]
if {$percent < 95.0} { fail "$percent% of pins annotated from $activity, below 95%" }

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
set file [open $out/power.txt w]
puts -nonewline $file $report
close $file
puts $report

set design [sta::design_power $scene]
if {[llength $design] != 24} { fail "design power has [llength $design] values, expected 24" }
set index 0
foreach group {total sequential combinational clock macro pad} {
    set group_power($group) [lrange $design $index [expr {$index + 3}]]
    incr index 4
}
lassign $group_power(total) design_internal design_switching design_leakage design_total

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [string map {\\ {}} [$inst getName]]
    set master($name) [[$inst getMaster] getName]
    set power($name) [sta::instance_power $cell $scene]
    set db_inst($name) $inst
    set sta_cell($name) $cell
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
proc unit_of {name} {
    if {[regexp {^u_engine\.g_lane\[([0-9]+)\]} $name -> lane]} { return "u_engine lane $lane" }
    if {[string match u_engine.u_twiddle* $name]} { return "u_engine twiddle" }
    if {[regexp {^(u_bank_[a-z0-9_]+)\.} $name -> bank]} { return "$bank read register" }
    if {[regexp {^([A-Za-z0-9_]+)\.} $name -> top]} { return $top }
    return "top level"
}

# Tree cells by name, in the order of the tree
set clock_levels {
    {entry, trunk and hub}   {^clock_(entry_buffer|trunk[0-9]+|hub[0-9]+)$}
    {gate level}             {^clock_[a-z]+_level$}
    {root}                   {^clock_tree[0-9]+_root$}
    {quadrant}               {^clock_tree[0-9]+_q[0-9]+$}
    {tap}                    {^clock_tree[0-9]+_t[0-9]+$}
    {mid}                    {^clock_[a-z]+[0-9]+_(t[0-9]+_)?mid[0-9]+$}
    {leaf}                   {^(window_sum_eco\.)?clock_[a-z_0-9]*leaf[0-9]+$}
    {column and channel}     {^clock_(column_[a-z]+|channel[0-9]+)$}
    {SRAM clock buffers}     {^clock_channel[0-9]+_sram[0-9]+(_delay)*$}
    {window sum ECO branch}  {^window_sum_eco\.clock_branch[0-9]+$}
    {pclk trees}             {^(clkbuf_|clkload[0-9]+$)}
}

proc is_clock_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    return [expr {$pin in {CLK A_CLK} && [[$iterm getInst] getMaster] ne ""}]
}

foreach name [array names master] {
    set cell $master($name)
    if {[string match RM_IHPSG13_* $cell]} {
        set class($name) macro
    } elseif {[regexp {antenna|fill|decap|tap} $cell]} {
        set class($name) physical
    } elseif {$cell eq "sg13g2_slgcp_1"} {
        set class($name) clock
        set level($name) "gate level"
    } elseif {[regexp {^sg13g2_(s?dfr|dl[lh])} $cell]} {
        set class($name) register
    } else {
        set class($name) logic
        foreach {label pattern} $clock_levels {
            if {[regexp $pattern $name]} {
                set class($name) clock
                set level($name) $label
                break
            }
        }
    }
}

# A cell that drives a clock pin but has no tree name still counts as clock
set unnamed_clock {}
foreach name [array names class] {
    if {$class($name) ne "logic"} continue
    foreach iterm [$db_inst($name) getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [is_clock_pin $load]} {
                set class($name) clock
                set level($name) "unnamed clock drivers"
                lappend unnamed_clock $name
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A logic cell belongs to the unit that takes the largest share of its
# output. Every load pin takes an equal share. A register or clock gate
# passes its share to its own unit, a macro input to "bank inputs", an
# output port to "output ports", and a logic cell on to its own loads.
proc add_share {shares_name unit share} {
    upvar $shares_name shares
    if {[dict exists $shares $unit]} { set share [expr {$share + [dict get $shares $unit]}] }
    dict set shares $unit $share
}

proc output_shares {name} {
    global shares class level db_inst
    if {[info exists shares($name)]} { return $shares($name) }
    set shares($name) {}
    set result {}
    set loads 0
    foreach iterm [$db_inst($name) getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set target [string map {\\ {}} [[$load getInst] getName]]
            switch $class($target) {
                register { add_share result [unit_of $target] 1.0 }
                macro    { add_share result "bank inputs" 1.0 }
                clock {
                    if {[[[$load getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                        add_share result [unit_of $target] 1.0
                    } else {
                        add_share result "clock network" 1.0
                    }
                }
                logic {
                    dict for {unit share} [output_shares $target] { add_share result $unit $share }
                }
                default continue
            }
            incr loads
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                add_share result "output ports" 1.0
                incr loads
            }
        }
    }
    if {$loads == 0} { return [set shares($name) [dict create "no load" 1.0]] }
    dict for {unit share} $result { dict set result $unit [expr {$share / $loads}] }
    return [set shares($name) $result]
}

foreach name [array names class] {
    switch $class($name) {
        register { set unit($name) [unit_of $name] }
        macro    { set unit($name) "SRAM macros" }
        clock    { set unit($name) "clock network" }
        physical { set unit($name) "physical cells" }
        logic {
            set best ""
            set largest -1
            dict for {candidate share} [output_shares $name] {
                if {$share > $largest} { set best $candidate; set largest $share }
            }
            set unit($name) $best
        }
    }
}

proc mw {watts} { return [format %.3f [expr {$watts * 1e3}]] }

set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclass\tunit"
foreach name [lsort [array names unit]] {
    puts $file "$name\t$master($name)\t[join $power($name) \t]\t$class($name)\t$unit($name)"
}
close $file

set units {}
foreach name [array names unit] {
    lassign $power($name) internal switching leakage total
    set key $unit($name)
    if {![dict exists $units $key]} { dict set units $key {0 0 0.0 0.0} }
    lassign [dict get $units $key] registers cells register_power other_power
    if {$class($name) eq "register"} {
        incr registers
        set register_power [expr {$register_power + $total}]
    } else {
        incr cells
        set other_power [expr {$other_power + $total}]
    }
    dict set units $key [list $registers $cells $register_power $other_power]
}

set rows {}
set assigned 0.0
dict for {key values} $units {
    lassign $values registers cells register_power other_power
    set total [expr {$register_power + $other_power}]
    set assigned [expr {$assigned + $total}]
    lappend rows [list $key $registers $cells $register_power $other_power $total]
}
set file [open $out/units.txt w]
puts $file "# Workload power by unit at typ_1p20V_25C, $parasitics"
puts $file "# Logic cells belong to the unit that takes the largest share of their output"
puts $file "# load pins, traced through logic to registers, clock gates, macro inputs and"
puts $file "# output ports. Register and clock gate units come from the instance name."
puts $file [format "%-32s %9s %9s %12s %12s %10s %7s" unit registers cells register_mw other_mw total_mw share]
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row key registers cells register_power other_power total
    puts $file [format "%-32s %9d %9d %12s %12s %10s %6.1f%%" $key $registers $cells \
        [mw $register_power] [mw $other_power] [mw $total] [expr {100.0 * $total / $design_total}]]
}
puts $file [format "%-32s %9s %9s %12s %12s %10s" "sum of instances" "" "" "" "" [mw $assigned]]
puts $file [format "%-32s %9s %9s %12s %12s %10s" "report_power total" "" "" "" "" [mw $design_total]]
close $file

# ----------------------------------------------------------------------------
# Logic by unit and kind
# ----------------------------------------------------------------------------
# Buffers that the resizer adds carry its name prefixes. Everything else is
# synthesized logic, of which adder and XOR cells are counted apart.
proc logic_kind {name cell} {
    if {[regexp {^(wire|fanout|load_slew|max_cap|max_length|rebuffer|split|clone)[0-9]+$} $name]} { return repair }
    if {[regexp {^(hold[0-9]+|delaybuf_[0-9]+_)$} $name]} { return hold }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
    if {[regexp {^sg13g2_(fa|ha|xor|xnor)[0-9]*_} $cell]} { return arithmetic }
    return gates
}

set kinds {arithmetic gates repair hold port}
foreach kind [list {*}$kinds total] { set kind_sum($kind) 0.0 }
foreach name [array names unit] {
    if {$class($name) ne "logic"} continue
    set key $unit($name)
    if {![info exists logic_cells($key)]} {
        set logic_cells($key) 0
        foreach kind [list {*}$kinds total] { set logic_power($key,$kind) 0.0 }
    }
    set total [lindex $power($name) 3]
    set kind [logic_kind $name $master($name)]
    incr logic_cells($key)
    foreach part [list $kind total] {
        set logic_power($key,$part) [expr {$logic_power($key,$part) + $total}]
        set kind_sum($part) [expr {$kind_sum($part) + $total}]
    }
}

set file [open $out/logic.txt w]
puts $file "# Logic cells by unit and kind, $parasitics"
puts $file "# repair is the resizer's wire, fanout, load_slew, max_cap and split buffers,"
puts $file "# hold the hold repair's buffers, port the port buffers, arithmetic the full"
puts $file "# and half adders and XOR cells of synthesis, gates the rest of synthesis."
puts $file [format "%-32s %7s %10s %10s %10s %10s %10s %10s" unit cells {*}$kinds total_mw]
set rows {}
foreach key [array names logic_cells] { lappend rows [list $key $logic_power($key,total)] }
foreach row [lsort -real -decreasing -index 1 $rows] {
    set key [lindex $row 0]
    set line [format "%-32s %7d" $key $logic_cells($key)]
    foreach kind [list {*}$kinds total] { append line [format " %10s" [mw $logic_power($key,$kind)]] }
    puts $file $line
}
set line [format "%-32s %7s" "all logic cells" ""]
foreach kind [list {*}$kinds total] { append line [format " %10s" [mw $kind_sum($kind)]] }
puts $file $line
puts $file [format "%-32s %7s %54s %10s" "combinational in report_power" "" "" [mw [lindex $group_power(combinational) 3]]]
close $file

# ----------------------------------------------------------------------------
# Registers by clock gate
# ----------------------------------------------------------------------------
# The source of a clock net is the first clock gate or port found walking
# back through the cells that drive it.
proc clock_source {net} {
    global source_of
    set key [$net getName]
    if {[info exists source_of($key)]} { return $source_of($key) }
    set source_of($key) "loop at $key"
    set result "undriven"
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { set result "port [$port getName]" }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            set result [string map {\\ {}} [$driver getName]]
        } else {
            set result "no clock input at [$driver getName]"
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set result [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    return [set source_of($key) $result]
}

set gate_rows {}
foreach name [array names class] {
    if {$class($name) ne "register"} continue
    set clock_pin [$db_inst($name) findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$db_inst($name) findITerm GATE] }
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
    set source [expr {$net eq "NULL" ? "unconnected" : [clock_source $net]}]
    if {![info exists gate_registers($source)]} {
        set gate_registers($source) 0
        set gate_power($source) 0.0
    }
    incr gate_registers($source)
    set gate_power($source) [expr {$gate_power($source) + [lindex $power($name) 3]}]
}
foreach name [array names master] {
    if {$master($name) eq "sg13g2_slgcp_1" && ![info exists gate_registers($name)]} {
        set gate_registers($name) 0
        set gate_power($name) 0.0
    }
}

set file [open $out/clock_gates.txt w]
puts $file "# Registers by clock gate, $parasitics"
puts $file "# open is the static probability of GATE over the workload run, and root the"
puts $file "# port or gate that clocks the gate itself."
puts $file [format "%-40s %-12s %9s %12s %7s %10s" gate root registers register_mw open gate_mw]
foreach source [lsort [array names gate_registers]] {
    if {[info exists master($source)]} {
        lassign [get_property [$sta_cell($source) find_pin GATE] activity] density duty origin
        set root [clock_source [[$db_inst($source) findITerm CLK] getNet]]
        puts $file [format "%-40s %-12s %9d %12s %6.1f%% %10s" $source $root $gate_registers($source) \
            [mw $gate_power($source)] [expr {100.0 * $duty}] [mw [lindex $power($source) 3]]]
    } else {
        puts $file [format "%-40s %-12s %9d %12s %7s %10s" "ungated" $source $gate_registers($source) \
            [mw $gate_power($source)] "" ""]
    }
}
close $file

# ----------------------------------------------------------------------------
# Clock network by level
# ----------------------------------------------------------------------------
# A cell's switching power is that of the net it drives, wire and pin load.
set level_order {}
foreach {label pattern} $clock_levels { lappend level_order $label }
lappend level_order "unnamed clock drivers"
foreach label $level_order {
    set level_cells($label) 0
    set level_cell_power($label) 0.0
    set level_net_power($label) 0.0
}
set leaf_sinks {}
foreach name [array names level] {
    lassign $power($name) internal switching leakage total
    set label $level($name)
    incr level_cells($label)
    set level_cell_power($label) [expr {$level_cell_power($label) + $internal + $leakage}]
    set level_net_power($label) [expr {$level_net_power($label) + $switching}]
    if {$label eq "leaf"} {
        set sinks 0
        foreach iterm [$db_inst($name) getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { incr sinks }
            }
        }
        dict incr leaf_sinks $sinks
    }
}

set file [open $out/clock_levels.txt w]
puts $file "# Clock network by tree level, $parasitics"
puts $file "# cell_mw is internal and leakage power, net_mw the switching power of the"
puts $file "# nets that the level drives."
puts $file [format "%-24s %7s %10s %10s %10s" level cells cell_mw net_mw total_mw]
set clock_sum 0.0
foreach label $level_order {
    if {$level_cells($label) == 0 && $label eq "unnamed clock drivers"} continue
    set total [expr {$level_cell_power($label) + $level_net_power($label)}]
    set clock_sum [expr {$clock_sum + $total}]
    puts $file [format "%-24s %7d %10s %10s %10s" $label $level_cells($label) \
        [mw $level_cell_power($label)] [mw $level_net_power($label)] [mw $total]]
}
puts $file [format "%-24s %7s %10s %10s %10s" "all levels" "" "" "" [mw $clock_sum]]
puts $file ""
puts $file "# Leaf buffers by sink count"
puts $file [format "%-8s %8s" sinks leaves]
foreach sinks [lsort -integer [dict keys $leaf_sinks]] {
    puts $file [format "%-8d %8d" $sinks [dict get $leaf_sinks $sinks]]
}
if {[llength $unnamed_clock]} {
    puts $file ""
    puts $file "# Cells that drive a clock pin without a tree name"
    foreach name [lsort $unnamed_clock] { puts $file "$name $master($name)" }
}
close $file

# ----------------------------------------------------------------------------
# Net switching
# ----------------------------------------------------------------------------
# Each net switches 0.5 C V^2 per transition, with C its wire and pin load and
# the transition density of its driver (or, for a port net, of its first pin).
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set db_net($name) [sta::sta_to_db_net $net]
    set first ""
    set driver ""
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {$first eq ""} { set first $pin }
        if {[$pin is_driver]} { set driver $pin; break }
    }
    $iterator finish
    if {$driver eq ""} { set driver $first }
    if {$driver eq ""} continue
    set density [lindex [get_property $driver activity] 0]
    set capacitance [$net capacitance $scene max]
    set wire [$net wire_capacitance $scene max]
    set net_data($name) [list $capacitance $wire $density \
        [expr {0.5 * $capacitance * $voltage * $voltage * $density}]]
}
set net_switching 0.0
foreach name [array names net_data] {
    set net_switching [expr {$net_switching + [lindex $net_data($name) 3]}]
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
# A bus is the set of nets whose names end in an index, grouped by the name
# without it. Repeater nets below a bit that carry no index of their own
# count with that bit.
proc repeater_nets {name} {
    global db_net class master
    set result {}
    if {![info exists db_net($name)]} { return $result }
    foreach load [$db_net($name) getITerms] {
        if {![$load isInputSignal]} continue
        set target [string map {\\ {}} [[$load getInst] getName]]
        if {$class($target) ne "logic" || ![regexp {^sg13g2_(buf|inv|dlygate)} $master($target)]} continue
        foreach iterm [[$load getInst] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set next [string map {\\ {}} [[$iterm getNet] getName]]
            if {[regexp {\[[0-9]+\]$} $next]} continue
            lappend result $next {*}[repeater_nets $next]
        }
    }
    return $result
}

set period 7.3e-9
foreach name [array names net_data] {
    if {![regexp {^(.*)\[[0-9]+\]$} $name -> stem]} continue
    if {![info exists bus_bits($stem)]} {
        set bus_bits($stem) 0
        set bus_nets($stem) 0
        set bus_data($stem) {0.0 0.0 0.0 0.0}
    }
    incr bus_bits($stem)
    foreach member [list $name {*}[repeater_nets $name]] {
        if {![info exists net_data($member)]} continue
        lassign $net_data($member) capacitance wire density switching
        lassign $bus_data($stem) total_capacitance total_wire switched total_switching
        set bus_data($stem) [list [expr {$total_capacitance + $capacitance}] [expr {$total_wire + $wire}] \
            [expr {$switched + $capacitance * $density * $period}] [expr {$total_switching + $switching}]]
        incr bus_nets($stem)
    }
}

set rows {}
foreach stem [array names bus_bits] {
    lappend rows [list $stem $bus_bits($stem) $bus_nets($stem) {*}$bus_data($stem)]
}
set file [open $out/buses.txt w]
puts $file "# Buses by width, $parasitics"
puts $file "# switched_pf is the capacitance charged or discharged in an average 7.3 ns"
puts $file "# cycle (C times transitions a cycle), summed over the bus."
puts $file [format "%-48s %5s %5s %9s %9s %11s %10s" bus bits nets total_pf wire_pf switched_pf switching_mw]
foreach row [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 6 $rows]] {
    lassign $row stem bits nets capacitance wire switched switching
    puts $file [format "%-48s %5d %5d %9.3f %9.3f %11.3f %10s" $stem $bits $nets \
        [expr {$capacitance * 1e12}] [expr {$wire * 1e12}] [expr {$switched * 1e12}] [mw $switching]]
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set file [open $out/summary.txt w]
puts $file "# Workload power at typ_1p20V_25C"
puts $file "database    $::env(POWER_DB)"
puts $file "activity    $activity (scope $scope)"
puts $file "parasitics  $parasitics"
puts $file "annotated   $annotated of $pins pins ($percent%)"
puts $file ""
puts $file [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group {sequential combinational clock macro pad total} {
    lassign $group_power($group) internal switching leakage total
    puts $file [format "%-16s %12s %12s %12s %12s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
puts $file ""
puts $file [format "%-40s %10s" "sum of instance power" [mw $assigned]]
puts $file [format "%-40s %10s" "sum of clock levels" [mw $clock_sum]]
puts $file [format "%-40s %10s" "net switching, 0.5 C V^2 density" [mw $net_switching]]
puts $file [format "%-40s %10s" "switching in report_power" [mw $design_switching]]
close $file

set file [open $out/summary.txt]
puts [read $file]
close $file
puts "tables in $out"
puts "POWER BREAKDOWN PASS"
