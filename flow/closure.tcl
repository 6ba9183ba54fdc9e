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

# A net's vertical Metal2 guides move to Metal4, and every gcell that holds
# a pin or the end of a run gets Metal2, Metal3 and Metal4, so that the
# router climbs to Metal4 beside each pin
proc lift_metal2_guides {net} {
    set tech [ord::get_db_tech]
    foreach name {Metal2 Metal3 Metal4} {
        set layer($name) [$tech findLayer $name]
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$guide getViaLayer] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    foreach entry $guides {
        lassign $entry name via x0 y0 x1 y1 congested
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        if {$name eq "Metal2" && $y1 - $y0 > $x1 - $x0} {
            odb::dbGuide_create $net $layer(Metal4) $layer(Metal4) $box $congested
            continue
        }
        odb::dbGuide_create $net [$tech findLayer $name] $via $box $congested
        if {$name in {Metal1 Metal2}} {
            odb::dbGuide_create $net $layer(Metal2) $layer(Metal3) $box $congested
            odb::dbGuide_create $net $layer(Metal3) $layer(Metal4) $box $congested
            odb::dbGuide_create $net $layer(Metal4) $layer(Metal4) $box $congested
        }
    }
}

# A diode protects a gate only where the router joins it on Metal2 or below.
# Beside pair 2's mask copies at the east edge it joined them through
# Metal3, and the copies' D pins stayed on Metal2 runs of 370 to 420 um
# (ratio up to 418 against 200, three nets after three rounds, run P19).
# Routed again whole, the nets came back the same. A net that still breaks
# the rule with a diode on it therefore has its Metal2 runs lifted to Metal4
# and is routed again, which leaves each gate a short Metal2 stub.
proc antenna_rounds {limit report router_options} {
    set count [check_antennas -report_file $report]
    set first $count
    set rounds 0
    while {$count > 0 && $rounds < $limit} {
        incr rounds
        set lifted {}
        foreach net [antenna_nets $report $count] {
            if {[has_diode $net]} { lappend lifted $net }
        }
        lift_regions
        set repaired [repair_antennas sg13g2_antennanp -iterations 1]
        restore_regions
        foreach net $lifted {
            lift_metal2_guides $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "antenna round $rounds: nets lifted to Metal4: [lmap net $lifted {$net getName}]"
        if {!$repaired && ![llength $lifted]} break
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
