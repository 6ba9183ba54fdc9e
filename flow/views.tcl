# ============================================================================
# views.tcl  Hand-off views of the final database
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set step         $::env(VIEW_STEP)
set handoff      $flow_dir/handoff
set_thread_count $::env(NUM_CORES)
file mkdir $handoff $flow_dir/reports

# One line naming the generator heads every hand-off view.
proc write_view {path comment text} {
    set file [open $path.tmp w]
    puts $file $comment
    puts -nonewline $file $text
    close $file
    file rename -force $path.tmp $path
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# Kit views of the step
# ----------------------------------------------------------------------------
# A timing view is written with its own corner alone. With both in one
# session, the fast view takes the slow corner's clock-to-output and hides
# hold misses at the top. The SRAM view is the run-time copy that setup.tcl
# writes for every stage, with the A_DOUT capacitance limit in pF.
set kit_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set steps {
    slow     {slow}
    fast     {fast}
    abstract {}
    func     {slow fast}
    shift    {slow fast}
}
if {![dict exists $steps $step]} {
    error "VIEW_STEP is $step, expected one of [dict keys $steps]"
}
set corners [dict get $steps $step]

if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $kit_views $corner] stdcell_view sram_view
        set sram_liberty $flow_dir/lib/${sram_master}_$sram_view.lib
        if {![file exists $sram_liberty]} {
            error "$sram_liberty is missing, it is written by setup.tcl in every stage"
        }
        read_liberty -corner $corner $platform_dir/lib/$stdcell_view.lib
        read_liberty -corner $corner $sram_liberty
    }
}
read_db $flow_dir/6_final.odb
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}

# ============================================================================
# Parasitics and Liberty of one corner
# ============================================================================
if {$step in {slow fast}} {
    set corner $step

    # The platform's rules hold a single nominal model. As in sign-off, the
    # capacitance unit of its extraction is then set to 1.12 pF at the slow
    # corner and 0.88 pF at the fast one (the kit's max and min RC). The
    # date line is cleared, so that the same database gives the same file.
    set rules $platform_dir/rcx_patterns.rules
    if {![file exists $rules]} { error "extraction rules $rules are missing" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set nominal $flow_dir/6_final_nominal_$corner.spef
    write_spef $nominal
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set spef  $flow_dir/6_final_$corner.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" \
             -e {1,10s/^\*DATE .*/*DATE ""/} $nominal > $spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF\$" $spef}]} {
        error "$nominal has no capacitance unit of 1 PF to scale"
    }
    file delete $nominal
    read_spef -corner $corner $spef

    # write_timing_model counts the clock port's driving cell into every arc
    # (about 25 ps), so the model is written from the constraints without
    # set_driving_cell. The drivers are kept for the measurements below.
    set ::clock_tree_built 1
    set ::port_drivers {}
    rename ::set_driving_cell ::kept_set_driving_cell
    proc ::set_driving_cell {args} { lappend ::port_drivers $args }
    set status [catch {read_sdc constraints/func.sdc} message options]
    rename ::set_driving_cell {}
    rename ::kept_set_driving_cell ::set_driving_cell
    if {$status} { return -options $options $message }

    # The model would otherwise carry the source latency in its arcs.
    set_clock_latency -source 0 [all_clocks]
    set block_slack [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

    set library ${design}_$corner
    set work    $flow_dir/views_$corner
    file mkdir $work
    write_timing_model -scene $corner -library_name $library -cell_name $design $work/model.lib
    set text [read_text $work/model.lib]

    # The model lists the supply nets as signal inputs, which the netlist
    # does not have. They become supply pins, as in the kit's SRAM views.
    # Its area is the cells' and lacks the terminating semicolon, so it is
    # replaced by the outline's.
    set volts [dict get {slow 1.08 fast 1.32} $corner]
    set supplies 0
    foreach {net type} {VDD primary_power VSS primary_ground} {
        incr supplies [regsub "\n(\\s*)pin\\(\"$net\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}" \
            $text "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}" text]
    }
    set die [$block getDieArea]
    set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    incr supplies [regsub {\n(\s*)area : [0-9.]+ *\n} $text [format "\n\\1area : %.4f;\n" $outline] text]
    incr supplies [regsub {\n(\s*)library_features\(report_delay_calculation\);\n} $text \
        "&\\1voltage_map(VDD, $volts);\n\\1voltage_map(VSS, 0.0);\n" text]
    if {$supplies != 4} {
        error "the timing model of $corner no longer has the expected supply pins, area or features"
    }

    # ------------------------------------------------------------------------
    # Input loads and constraints
    # ------------------------------------------------------------------------
    # write_timing_model takes no timing derate, an ideal slew at every
    # input and a lumped load in place of each port net's wiring. Its view
    # read 24 to 213 ps more slack than the routed block on the same
    # interfaces (run P19). Each input therefore gets the load of its whole
    # net at this corner, and each setup and hold value is measured on the
    # block, with the constraints' drivers and derates and no uncertainty.
    # The driver delay into that load, as a chip computes it from the view,
    # is then taken off again, so that the value counts from the pin.
    set arcs {}
    set outputs {}
    set input ""
    set related ""
    set type ""
    set loads 0
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} { set input $name ; set type "" }
        if {[regexp {^\s*direction : (\w+);} $line -> direction] && $direction ne "input"} { set input "" }
        if {$input ne "" && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
            sta::redirect_string_begin
            report_net -digits 6 [[[$block findBTerm $input] getNet] getName]
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\n} [sta::redirect_string_end] -> low high]} {
                error "no load for input $input"
            }
            set line [format "%s%.6f;" $head [expr {$high eq "" ? $low : $high}]]
            incr loads
        }
        regexp {related_pin : "(\w+)";} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        if {$input ne "" && $type in {setup_rising hold_rising}
            && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
            lappend arcs [list $input $related $type $edge]
        }
        if {$input eq "" && $type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            lappend outputs [list $name $related $edge]
        }
        lappend lines $line
    }
    set text [join $lines "\n"]
    write_view $work/loaded.lib "/* measurement copy */" $text

    foreach driver $::port_drivers { set_driving_cell {*}$driver }
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]

    # Worst slack and external arrival of each arc on the block. An input
    # whose paths end in no register check (the resets, whose bound is a
    # maximum delay) keeps the model's value.
    set measured [dict create]
    set kept {}
    foreach arc $arcs {
        lassign $arc input clock type edge
        set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        set worst ""
        foreach end [find_timing_paths -${edge}_from [get_ports $input] -to [get_clocks $clock] \
                         -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check]} continue
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [sta::time_sta_ui [[[$end path] start_path] arrival]]]
            }
        }
        if {$worst eq ""} { lappend kept $arc ; continue }
        dict set measured $arc $worst
    }

    # Latest and earliest arrival at each output
    set output_arrivals [dict create]
    foreach arc $outputs {
        lassign $arc output clock edge
        set times {}
        foreach delay {max min} {
            set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $output] \
                          -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1} { error "output $output has [llength $ends] paths from $clock" }
            lappend times [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
        }
        dict set output_arrivals $arc $times
    }

    # Driver delay into each input's load, and clock arrival at the clock
    # pins, in a wrapper of the loaded view in OpenSTA alone (a second
    # design cannot be linked here).
    set buses {}
    set singles {}
    foreach bterm $signal_ports {
        if {[regexp {^(\w+)\[(\d+)\]$} $bterm -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            lappend singles $bterm
        }
    }
    set declarations {}
    foreach bterm $singles {
        lappend declarations "  [expr {[[$block findBTerm $bterm] getIoType] eq "INPUT" ? "input" : "output"}] $bterm;"
    }
    dict for {bus bits} $buses {
        set type [expr {[[$block findBTerm "$bus\[[lindex $bits 0]\]"] getIoType] eq "INPUT" ? "input" : "output"}]
        lappend declarations "  $type \[[tcl::mathfunc::max {*}$bits]:0\] $bus;"
    }
    set names [concat [dict keys $buses] $singles]
    set file [open $work/wrapper.v w]
    puts $file "module ${design}_drive ([join $names {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $design u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $file "endmodule"
    close $file

    write_sdc -no_timestamp $work/constraints.sdc
    set written  [read_text $work/constraints.sdc]
    set derates  [regexp -all -inline -line {^set_timing_derate .*$} $written]
    set port_loads [regexp -all -inline -line {^set_load -pin_load .*$} $written]
    if {[llength $derates] != 2 || ![regexp -- {-late ([0-9.]+)} $derates -> late_derate]
        || ![regexp -- {-early ([0-9.]+)} $derates -> early_derate]} {
        error "the constraints no longer hold one early and one late derate: $derates"
    }
    set driver [lindex $::port_drivers 0]
    if {[llength $::port_drivers] != 1 || [lrange $driver 0 3] ne {-lib_cell sg13g2_buf_4 -pin X}} {
        error "the constraints no longer give every input one sg13g2_buf_4"
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set file [open $work/drive.tcl w]
    puts $file "read_liberty $platform_dir/lib/$stdcell_view.lib"
    puts $file "read_liberty $work/loaded.lib"
    puts $file "read_verilog $work/wrapper.v"
    puts $file "link_design ${design}_drive"
    foreach clock $clocks {
        puts $file "create_clock -name $clock -period 100 \[get_ports $clock\]"
    }
    puts $file "set_propagated_clock \[all_clocks\]"
    puts $file [join $derates "\n"]
    puts $file [join $port_loads "\n"]
    puts $file "set_driving_cell [lrange $driver 0 3] \[all_inputs\]"
    puts $file "foreach port \[all_inputs\] {"
    puts $file "    if {\[get_name \$port\] ni {$clocks}} { set_input_delay 0 -clock [lindex $clocks 0] \$port }"
    puts $file "}"
    puts $file "sta::worst_slack -max"
    puts $file "sta::worst_slack -min"
    puts $file "foreach pin \[get_pins u_block/*\] {"
    puts $file "    if {\[get_property \$pin direction\] ne \"input\"} continue"
    puts $file "    puts \"drive \[get_property \$pin lib_pin_name\] \[get_property \$pin arrival_max_rise\] \[get_property \$pin arrival_max_fall\] \[get_property \$pin arrival_min_rise\] \[get_property \$pin arrival_min_fall\]\""
    puts $file "}"
    puts $file "foreach port \[all_outputs\] {"
    puts $file "    set pin \[sta::find_pin \[get_name \$port\]\]"
    puts $file "    puts \"output \[get_name \$port\] \[get_property \$pin arrival_max_rise\] \[get_property \$pin arrival_max_fall\] \[get_property \$pin arrival_min_rise\] \[get_property \$pin arrival_min_fall\]\""
    puts $file "}"
    close $file
    set drives [dict create]
    set wrapped [dict create]
    foreach line [split [exec sta -no_init -no_splash -exit $work/drive.tcl 2>@1] "\n"] {
        if {[lindex $line 0] eq "drive"}  { dict set drives  [lindex $line 1] [lrange $line 2 5] }
        if {[lindex $line 0] eq "output"} { dict set wrapped [lindex $line 1] [lrange $line 2 5] }
    }

    # Setup counts from the early clock and the late data, hold the reverse.
    set values [dict create]
    dict for {arc worst} $measured {
        lassign $arc input clock type edge
        lassign $worst slack external
        if {![dict exists $drives $input] || ![dict exists $drives $clock]} {
            error "no driver delay for $input or $clock"
        }
        lassign [dict get $drives $input] max_rise max_fall min_rise min_fall
        lassign [dict get $drives $clock] clock_late - clock_early -
        if {$type eq "setup_rising"} {
            set period [get_property [get_clocks $clock] period]
            set drive [expr {$edge eq "rise" ? $max_rise : $max_fall}]
            dict set values $arc [expr {$period + $clock_early - $external - $drive - $slack}]
        } else {
            set drive [expr {$edge eq "rise" ? $min_rise : $min_fall}]
            dict set values $arc [expr {$external + $drive - $clock_late - $slack}]
        }
    }

    # A chip derates the clock-to-output arcs as its own cells, so each
    # table moves by the block's latest arrival less the view's, before the
    # late derate. The earliest arrival then follows the same table, and its
    # miss is reported.
    set offsets [dict create]
    set early_miss 0.0
    dict for {arc times} $output_arrivals {
        lassign $arc output clock edge
        lassign $times block_late block_early
        if {![dict exists $wrapped $output]} { error "no wrapper arrival at $output" }
        lassign [dict get $wrapped $output] max_rise max_fall min_rise min_fall
        set view_late  [expr {$edge eq "rise" ? $max_rise : $max_fall}]
        set view_early [expr {$edge eq "rise" ? $min_rise : $min_fall}]
        set offset [expr {($block_late - $view_late) / $late_derate}]
        dict set offsets $arc $offset
        set miss [expr {$block_early - ($view_early + $early_derate * $offset)}]
        if {abs($miss) > abs($early_miss)} { set early_miss $miss }
    }

    set input ""
    set name ""
    set table ""
    set lines {}
    set replaced 0
    set moved 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} { set table "" }
        if {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line table]} {}
        if {[regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head numbers tail]
            && [regexp {cell_(rise|fall)\(} $table -> edge]
            && [dict exists $offsets [list $name $related $edge]]} {
            set offset [dict get $offsets [list $name $related $edge]]
            set line "$head[join [lmap number [split $numbers ,] {format %.5f [expr {$number + $offset}]}] ,]$tail"
            incr moved
        }
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> input]} {}
        regexp {related_pin : "(\w+)";} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
        if {[regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]
            && [dict exists $values [list $input $related $type $edge]]} {
            set line [format "%s%.5f%s" $head [dict get $values [list $input $related $type $edge]] $tail]
            incr replaced
        }
        lappend lines $line
    }
    set text [join $lines "\n"]
    if {$replaced != [dict size $values] || $moved != [dict size $offsets]} {
        error "$replaced of [dict size $values] constraints and $moved of [dict size $offsets] output tables replaced"
    }

    set model_pins [regexp -all {\n\s*pin\s*\(} $text]
    if {![regexp "cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text] || $model_pins != [llength $signal_ports]} {
        error "the $corner model holds $model_pins pins for the [llength $signal_ports] signal ports of $design"
    }
    set liberty $handoff/$library.lib
    write_view $liberty "/* [file tail $liberty]  Timing view of $design, written by flow/views.tcl */" $text

    set summary [open $flow_dir/reports/views_$corner.rpt w]
    lassign $block_slack setup_wns setup_tns hold_wns
    puts $summary [format "%-24s %10.3f ns" "setup WNS ($corner)" $setup_wns]
    puts $summary [format "%-24s %10.3f ns" "setup TNS ($corner)" $setup_tns]
    puts $summary [format "%-24s %10.3f ns" "hold WNS ($corner)" $hold_wns]
    puts $summary [format "%-24s %10d" "model pins" $model_pins]
    puts $summary [format "%-24s %10d" "signal ports" [llength $signal_ports]]
    puts $summary [format "%-24s %10d" "input loads" $loads]
    puts $summary [format "%-24s %10d" "measured constraints" $replaced]
    puts $summary [format "%-24s %10d" "moved output tables" $moved]
    puts $summary [format "%-24s %10.1f ps" "earliest output miss" [expr {1000 * $early_miss}]]
    puts $summary [format "%-24s %10d %s" "model constraints kept" [llength $kept] [lsort -unique [lmap arc $kept {lindex $arc 0}]]]
    puts $summary [format "%-24s %10.1f MB" "SPEF" [expr {[file size $spef] / 1e6}]]
    close $summary
    puts [read_text $flow_dir/reports/views_$corner.rpt]
}

# ============================================================================
# Constraints of one mode
# ============================================================================
# The mode's SDC is written out whole, with common.sdc inlined and each port
# budget resolved to its reference register. Both corners and their
# parasitics are loaded, so that the reference is the register nearest the
# mean arrival at every corner, as in the flow.
if {$step in {func shift}} {
    foreach corner $corners {
        set spef $flow_dir/6_final_$corner.spef
        if {![file exists $spef]} { error "$spef is missing, it is written by the $corner step" }
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$step.sdc

    set sdc $handoff/${design}_$step.sdc
    write_sdc -no_timestamp $sdc.raw
    set text [read_text $sdc.raw]
    file delete $sdc.raw
    foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
        if {![regexp "\n$command " $text]} { error "the $step constraints have no $command" }
    }
    set mode [dict get {func Functional shift "Scan shift"} $step]
    write_view $sdc "# [file tail $sdc]  $mode mode constraints of $design, written by flow/views.tcl" $text
    puts "$sdc: [regexp -all {\n} $text] lines"
}

# ============================================================================
# Abstract, GDS and manifest
# ============================================================================
if {$step eq "abstract"} {

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    set raw_lef $flow_dir/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef
    set text [read_text $raw_lef]
    file delete $raw_lef

    # TopMetal1 carries only the supply straps, which are the block's pins,
    # so the chip may use the rest of the layer. The obstruction over the
    # outline stays on Metal1 to Metal5 only.
    set def_nets [exec awk {/^NETS /,/^END NETS/} $flow_dir/6_final.def]
    if {[string first TopMetal1 $def_nets] >= 0} {
        error "signal routing reaches TopMetal1, so its obstruction must stay"
    }
    set start [string first "\n  OBS\n" $text]
    set end   [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} { error "the abstract has no obstruction" }
    set obstructions [string range $text $start $end]
    if {[regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT [^;]*;} $obstructions "" obstructions] != 1} {
        error "the abstract has no TopMetal1 obstruction of one rectangle to take out"
    }
    set text [string replace $text $start $end $obstructions]
    set obstructed [regexp -all -inline {LAYER \S+} $obstructions]
    if {$obstructed ne {{LAYER Metal1} {LAYER Metal2} {LAYER Metal3} {LAYER Metal4} {LAYER Metal5}}} {
        error "the abstract obstructs $obstructed, expected Metal1 to Metal5"
    }

    # Antenna areas of each signal pin. write_abstract_lef leaves them out,
    # and the chip's router needs them to protect the wires that it brings
    # to the pins. The gate area is the sum over the cell inputs on the
    # pin's net, the diffusion area that of its drivers and diodes, both
    # taken from the kit's LEF of each cell.
    set kit_antenna [dict create]
    foreach lef [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/$sram_master.lef] {
        set master ""
        set pin ""
        foreach line [split [read_text $lef] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" ; continue }
            if {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
                set key [list $master $pin $kind]
                if {![dict exists $kit_antenna $key] || $area > [dict get $kit_antenna $key]} {
                    dict set kit_antenna $key $area
                }
            }
        }
    }

    set antenna_lines [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set areas {GATE 0.0 DIFF 0.0}
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            foreach kind {GATE DIFF} {
                if {[dict exists $kit_antenna [list $master $pin $kind]]} {
                    dict set areas $kind [expr {[dict get $areas $kind] + [dict get $kit_antenna [list $master $pin $kind]]}]
                }
            }
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set lines {}
        if {[dict get $areas DIFF] > 0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $areas DIFF] $layer]
        }
        if {[dict get $areas GATE] > 0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
            lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $areas GATE] $layer]
        }
        dict set antenna_lines [$bterm getName] $lines
    }
    # A pin whose net reaches no cell (the unused sample bits) has neither.
    set bare {}
    set unconnected {}
    dict for {name lines} $antenna_lines {
        if {[llength $lines]} continue
        if {[llength [[[$block findBTerm $name] getNet] getITerms]]} {
            lappend bare $name
        } else {
            lappend unconnected $name
            dict unset antenna_lines $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] signal pins reach cells without antenna areas: [lrange $bare 0 7]"
    }

    set annotated {}
    set pin ""
    set lines {}
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
        if {$line eq "    USE SIGNAL ;" && [dict exists $antenna_lines $pin]} {
            lappend lines {*}[dict get $antenna_lines $pin]
            lappend annotated $pin
        }
    }
    set text [join $lines "\n"]
    if {[llength [lsort -unique $annotated]] != [dict size $antenna_lines] || [llength $annotated] != [dict size $antenna_lines]} {
        error "antenna areas went to [llength $annotated] pins of the abstract, for [dict size $antenna_lines] signal pins"
    }

    # Every signal pin on the outline's edge
    set die [$block getDieArea]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set edge ""
        if {[$box yMax] == [$die yMax]} { set edge north }
        if {[$box yMin] == [$die yMin]} { set edge south }
        if {[$box xMin] == [$die xMin]} { set edge west }
        if {[$box xMax] == [$die xMax]} { set edge east }
        if {$edge eq ""} { error "pin [$bterm getName] is not on the outline's edge" }
        dict incr edges $edge
    }

    set lef $handoff/$design.lef
    write_view $lef "# [file tail $lef]  Abstract of $design, written by flow/views.tcl" $text

    # ------------------------------------------------------------------------
    # GDS
    # ------------------------------------------------------------------------
    # The finish stage writes the GDS from the same database, with its fill
    # cells. Their count there must equal the database's.
    set gds $flow_dir/6_final.gds
    if {![file exists $gds]} { error "$gds is missing" }
    set fill_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_cells }
    }
    set gds_fill [exec $::env(PYTHON_EXE) - $gds $design << {
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        count += instance.size()
print(count)
}]
    if {$gds_fill != $fill_cells} {
        error "$gds places $gds_fill fill cells, the database $fill_cells"
    }

    # ------------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------------
    # The GDS, netlist and parasitics stay out of the repository. Their sizes
    # and checksums go into the release notes.
    set manifest [open $handoff/manifest.txt w]
    puts $manifest "# manifest.txt  Built views of $design not kept in the repository, written by flow/views.tcl"
    puts $manifest [format "%-20s %12s  %s" file bytes sha256]
    foreach name {6_final.gds 6_final.v 6_final_slow.spef 6_final_fast.spef} {
        set path $flow_dir/$name
        if {![file exists $path]} { error "$path is missing" }
        puts $manifest [format "%-20s %12d  %s" $name [file size $path] [lindex [exec sha256sum $path] 0]]
    }
    close $manifest

    set summary [open $flow_dir/reports/views_abstract.rpt w]
    puts $summary [format "%-24s %10d" "signal pins" [llength $signal_ports]]
    puts $summary [format "%-24s %10d" "with antenna areas" [llength $annotated]]
    puts $summary [format "%-24s %10d" "reaching no cell" [llength $unconnected]]
    dict for {edge count} $edges {
        puts $summary [format "%-24s %10d" "pins $edge" $count]
    }
    puts $summary [format "%-24s %10s" "obstructed" [join [lmap layer $obstructed {lindex $layer 1}] ,]]
    puts $summary [format "%-24s %10d" "fill cells in GDS" $gds_fill]
    close $summary
    puts [read_text $flow_dir/reports/views_abstract.rpt]
    puts [read_text $handoff/manifest.txt]
}
