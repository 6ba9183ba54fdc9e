# ============================================================================
# closure.tcl  Typical corner, parasitics and antenna rounds
# ============================================================================

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
# Sign-off times a typical corner as well, on the nominal extraction, and its
# hold missed by 0.051 ns at the capture bank (run P19). define_scene looks
# its libraries up before they are read and warns (STA-1555), so the scene
# is named first and then filled.
proc add_typical_corner {} {
    set libraries [list $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib [sram_liberty typ_1p20V_25C]]
    suppress_message STA 1555
    define_scene typ -liberty $libraries
    unsuppress_message STA 1555
    foreach file $libraries {
        read_liberty -corner typ $file
    }
}

# The slow corner's wire models without their factor of 1.12
proc typical_wire_rc {} {
    set_wire_rc -corner typ -signal -resistance 2.07259E-03 -capacitance 2.530E-04
    set_wire_rc -corner typ -clock  -resistance 2.48603E-03 -capacitance 2.110E-04
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc extract_stage {stage spef} {
    exec env EXTRACT_STAGE=$stage EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract.tcl >@ stdout 2>@ stderr
}

proc read_three_corners {spef} {
    read_corner_parasitics $spef
    read_spef -corner typ $spef
}

# Each port's delay counts from the register nearest the mean clock arrival,
# picked from the arrivals at the time the constraints are read. Read ahead
# of the parasitics, they picked a register 27 ps away from sign-off's on the
# fast corner's port paths (run P19), so the parasitics come first, and again
# after the constraints, in sign-off's order.
proc read_timing {spef} {
    read_three_corners $spef
    read_constraints constraints/func.sdc
    read_three_corners $spef
}

# ----------------------------------------------------------------------------
# Timing at the three corners
# ----------------------------------------------------------------------------
proc corner_figures {file label} {
    foreach corner {slow typ fast} {
        puts $file [format "%-24s %10.3f ns" "setup WNS $label ($corner)" [sta::worst_slack -max -corner $corner]]
        puts $file [format "%-24s %10.3f ns" "setup TNS $label ($corner)" [sta::total_negative_slack -max -corner $corner]]
        puts $file [format "%-24s %10.3f ns" "hold WNS $label ($corner)" [sta::worst_slack -min -corner $corner]]
        puts $file [format "%-24s %10.3f ns" "hold TNS $label ($corner)" [sta::total_negative_slack -min -corner $corner]]
    }
}

# A repair after the last ECO round may not cost setup. A setup WNS more than
# 0.01 ns worse than before it stops the flow.
proc check_setup_kept {before after} {
    if {$after < $before - 0.01} {
        error [format "setup at the slow corner went from %.3f to %.3f ns in the repair" $before $after]
    }
}

proc report_corner_paths {file} {
    report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $file
    report_checks -corner typ  -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
}

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------
# The nets that break the rule, read from check_antennas' report
proc antenna_nets {report expected} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach entry [lrange [split [string map [list "\nNet: " \x01] "\n$text"] \x01] 1 end] {
        if {![string match *VIOLATED* $entry]} continue
        set name [lindex [split $entry \n] 0]
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [$::block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { error "$report names net $name, which the database does not hold" }
        lappend nets $net
    }
    if {[llength $nets] != $expected} {
        error "$report gives [llength $nets] nets that break the rule, check_antennas counted $expected"
    }
    return $nets
}

proc has_diode {net} {
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} { return 1 }
    }
    return 0
}

# A diode that the router joins to the net through Metal3 does not count for
# a gate on a Metal2 piece of its own. Pair 2's mask copies kept three such
# nets, each with diodes beside a register, after three rounds (run P19). A
# net that breaks the rule although it has a diode therefore loses its wires
# and is routed again whole, with its diodes as pins of the new tree.
proc antenna_rounds {limit report router_options} {
    set count [check_antennas -report_file $report]
    set first $count
    set rounds 0
    while {$count > 0 && $rounds < $limit} {
        incr rounds
        set rerouted {}
        foreach net [antenna_nets $report $count] {
            if {[has_diode $net]} { lappend rerouted $net }
        }
        lift_regions
        set repaired [repair_antennas sg13g2_antennanp -iterations 1]
        restore_regions
        foreach net $rerouted {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "antenna round $rounds: nets routed again whole: [lmap net $rerouted {$net getName}]"
        if {!$repaired && ![llength $rerouted]} break
        check_placement -verbose
        global_connect
        file delete -force [dict get $router_options -output_drc]
        detailed_route {*}$router_options
        set count [check_antennas -report_file $report]
    }
    return [list $first $count $rounds]
}

proc count_diodes {} {
    set diodes 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    return $diodes
}
