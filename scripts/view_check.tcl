# ============================================================================
# view_check.tcl  Interface slack of the routed block or its view
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set side         $::env(VIEW_CHECK_SIDE)
set corner       $::env(VIEW_CORNER)
set results      $::env(VIEW_CHECK_RESULTS)
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(NUM_CORES) }

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Port budgets of the functional mode, against the mean clock arrival at the
# registers. Every minimum delay is 0.
set interfaces {
    sample_in     clk   in   2.90  {s_axis_tvalid s_axis_tdata[*]}
    report_in     clk   in   3.65  {report_ready}
    report_out    clk   out  3.65  {report_valid report_data[*] report_last}
    apb_in        pclk  in   9.00  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out       pclk  out  9.00  {apb_prdata[*] apb_pready apb_pslverr}
    irq_out       pclk  out  10.0  {irq}
    bist_in       clk   in   3.65  {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}
    bist_out      clk   out  3.65  {bist_dout[*]}
    scan_clk_in   clk   in   3.65  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan_clk_out  clk   out  3.65  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_pclk_in  pclk  in   10.0  {scan_in[7]}
    scan_pclk_out pclk  out  10.0  {scan_out[7]}
}

set kit_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $kit_views $corner]} {
    error "VIEW_CORNER is $corner, expected one of [dict keys $kit_views]"
}
lassign [dict get $kit_views $corner] stdcell_view sram_view
if {$side ni {block view}} { error "VIEW_CHECK_SIDE is $side, expected block or view" }

proc need {path} {
    if {![file readable $path]} { error "$path is missing" }
    return $path
}

define_corners $corner
read_liberty -corner $corner [need $platform_dir/lib/$stdcell_view.lib]
set output [open $results.tmp w]

# ============================================================================
# Routed block
# ============================================================================
# The final database with the corner's parasitics and the mode's own
# constraints, one corner in the session, as the views are written.
if {$side eq "block"} {
    read_liberty -corner $corner [need $flow_dir/lib/${sram_master}_$sram_view.lib]
    read_db [need $flow_dir/6_final.odb]
    read_spef -corner $corner [need $flow_dir/6_final_$corner.spef]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # Each port budget counts from the clock arrival at one reference
    # register, late for the maximum delays and early for the minimum. The
    # view side adds the same arrivals to its budgets.
    foreach clock {clk pclk} {
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {[llength $chosen] != 1} { error "$clock has [llength $chosen] reference registers" }
        set pin $::clock_arrival::chosen([lindex $chosen 0])
        puts $output [format "reference %s %.4f %.4f %s" $clock \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
}

# ============================================================================
# View
# ============================================================================
# The Liberty view as one cell in a wrapper of the same ports, with the
# clocks at the wrapper's ports, the drivers and loads of the constraints,
# and each budget moved by the block's reference arrival.
if {$side eq "view"} {
    read_liberty -corner $corner [need $::env(VIEW_LIBERTY)]
    read_verilog [need $::env(VIEW_WRAPPER)]
    link_design $::env(VIEW_TOP)

    set references {}
    foreach line [split [string trim [exec cat [need $::env(VIEW_REFERENCE)]]] "\n"] {
        if {[lindex $line 0] eq "reference"} {
            dict set references [lindex $line 1] [lrange $line 2 3]
        }
    }

    create_clock -name clk  -period 7.30 [get_ports clk]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0.20 [all_clocks]
    set_clock_uncertainty -hold  0.05 [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_timing_derate -early 0.95
    set_timing_derate -late  1.05
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]

    foreach {name clock direction budget ports} $interfaces {
        if {![dict exists $references $clock]} { error "no reference arrival of $clock" }
        lassign [dict get $references $clock] late early
        set ports [get_ports $ports]
        if {$direction eq "in"} {
            set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
            set_input_delay -clock $clock -min $early $ports
        } else {
            set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
            set_output_delay -clock $clock -min [expr {-$early}] $ports
        }
    }
    puts $output "references $references"
}

# ============================================================================
# Worst slack of each interface
# ============================================================================
foreach {name clock direction budget ports} $interfaces {
    set ports [get_ports $ports]
    if {![llength $ports]} { error "$name has no ports" }
    foreach {check delay} {setup max hold min} {
        set side_option [expr {$direction eq "in" ? "-from" : "-to"}]
        set worst ""
        foreach end [find_timing_paths $side_option $ports -path_delay $delay \
                         -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts $output [format "slack %s %s %s" $name $check [expr {$worst eq "" ? "none" : [format %.4f $worst]}]]
    }
}
close $output
file rename -force $results.tmp $results
puts [exec cat $results]
