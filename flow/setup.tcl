# ============================================================================
# setup.tcl  Kit views, corners and stage procedures
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set design       [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "rishi_acq"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count $::env(NUM_CORES)
file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is the pF, a slip for the 64 fF where its tables end. Repair
# stops on it (RSZ-0169), so the flow reads a run-time copy in pF.
proc sram_liberty {corner} {
    set source $::platform_dir/lib/${::sram_master}_$corner.lib
    set target $::flow_dir/lib/[file tail $source]
    set file [open $source]
    set text [read $file]
    close $file
    if {[regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text] != 1} {
        error "$source no longer has the one A_DOUT max_capacitance of 6.4e-14"
    }
    file mkdir [file dirname $target]
    set file [open $target w]
    puts -nonewline $file $text
    close $file
    return $target
}

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow [sram_liberty slow_1p08V_125C]
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast [sram_liberty fast_1p32V_m55C]

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# Wire models and the cells that the platform keeps out of repair
proc setup_design {} {
    source $::platform_dir/setRC.tcl

    # Over 986 sampled nets of the routed block the extracted wire
    # capacitance was 1.28 times the placement estimate, and 1.46 times on
    # the 42 nets longer than 400 um, which set the timing (run P10). Both
    # wire models take that factor.
    # Sign-off then scales the extracted capacitance by 1.12 at the slow
    # corner and by 0.88 at the fast one, so the models do too.
    set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 2.834E-04
    set_wire_rc -corner slow -clock  -resistance 2.48603E-03 -capacitance 2.363E-04
    set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 2.226E-04
    set_wire_rc -corner fast -clock  -resistance 2.48603E-03 -capacitance 1.857E-04
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# OpenSTA only warns about a pattern that matches nothing. Here it stops the
# stage, so that a constraint never goes missing unnoticed.
proc read_constraints {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $commands {
        rename ::$command ::unchecked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::unchecked_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message options]
    foreach command $commands {
        rename ::$command {}
        rename ::unchecked_$command ::$command
    }
    if {$status} {
        return -options $options $message
    }

    # The flow leaves scan_en free, so that repair buffers its net to every
    # flop and the shift paths get hold repair. Sign-off holds it at 0 in func
    # and at 1 in shift, so no path from the port is timed in either mode.
    # The flow times it with no input delay, so that repair leaves the scan
    # enable tree alone once it is buffered.
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0.0 {*}[at_mean_arrival clk] [get_ports scan_en]

    # scan_en is constant in func and changes only at the 40 ns shift clock,
    # so the flow gives its paths five core periods (36.5 ns). Timed in one
    # period, its paths through the bank enables read up to -2.0 ns and
    # drew repair away from real paths (run P10).
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold -from [get_ports scan_en]

    # In shift, test_mode routes each reset port straight to its registers,
    # and sign-off times the ports there as inputs with no hold exception.
    # The flow checks their removal the same way, which missed by 0.084 ns
    # at the core reset synchronizer in shift (run P15).
    unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
    set_input_delay 0.0 {*}[at_mean_arrival clk] [get_ports rst_n]
    set_input_delay 0.0 {*}[at_mean_arrival pclk] [get_ports presetn]

    # Setup repair does not add buffers, so repair_design buffers the long
    # nets. At the kit's 2.5 ns limit a lane input from a spectrum read
    # register crossed 1.6 mm behind one sg13g2_inv_1 (2.3 ns slew, run P10).
    # At 1.0 ns placement repair added 6,644 buffers, 1,258 of them over the
    # macros, which then stood at the column's edge and overflowed the global
    # route there (run P13).
    set_max_transition 1.5 [current_design]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Sign-off reads the nominal extraction with its capacitance unit set to
# 1.12 pF at the slow corner and 0.88 pF at the fast one. The flow reads its
# own extraction the same way. Nets that repair changes then get placement
# estimates, since with no estimate source they would count pin loads only
# (EST-0027). A hold buffer so placed drove 0.50 pF at a 2.6 ns slew and
# cost 2.3 ns of setup on the BIST write data (run P15).
proc read_corner_parasitics {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
            error "$spef has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $scaled
    }
    est::set_parasitics_src placement
}

# A buffer taken out by hand: its loads move to its input net, whose wire is
# then void. remove_buffers with an empty list strips every buffer, the clock
# tree too, so single cells go this way.
proc bypass_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output "NULL"
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} continue
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
}

proc open_stage {name} {
    read_db $::flow_dir/$name.odb
    setup_design
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb.tmp
    file rename -force $::flow_dir/$name.odb.tmp $::flow_dir/$name.odb
}
