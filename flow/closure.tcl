# ============================================================================
# closure.tcl  Antenna rounds of the late stages
# ============================================================================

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
