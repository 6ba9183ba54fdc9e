# ============================================================================
# insertion_delay.tcl  Clock insertion delay at the slow corner
# ============================================================================

set failures 0

proc result {passed label detail} {
    puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $detail]
    if {!$passed} { incr ::failures }
}

proc stop {message} {
    puts "FAIL  $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(FLOW_DIR)]} { stop "FLOW_DIR is not set" }
set flow_dir     $::env(FLOW_DIR)
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
set database     [expr {[info exists ::env(CTS_ODB)] ? $::env(CTS_ODB) : "$flow_dir/4_cts.odb"}]
set limit        [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 2.55}]
set skew_limit   [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.35}]
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist

set stdcell_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_liberty    $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib
foreach file [list $database $stdcell_liberty $sram_liberty $platform_dir/setRC.tcl constraints/func.sdc] {
    if {![file readable $file]} { stop "$file is missing" }
}
if {![string is double -strict $limit] || $limit <= 0} { stop "INSERTION_LIMIT_NS '$limit' is not a time" }
if {![string is double -strict $skew_limit] || $skew_limit <= 0} { stop "SKEW_LIMIT_NS '$skew_limit' is not a time" }

# ----------------------------------------------------------------------------
# Slow corner alone
# ----------------------------------------------------------------------------
# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is the pF. The stages read a copy in pF, and so does this check,
# so that its view of the macro is theirs.
set file [open $sram_liberty]
set text [read $file]
close $file
if {[regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text] != 1} {
    stop "$sram_liberty no longer has the one A_DOUT max_capacitance of 6.4e-14"
}
file mkdir $flow_dir/lib $flow_dir/reports
set sram_copy $flow_dir/lib/insertion_delay_[file tail $sram_liberty]
set file [open $sram_copy w]
puts -nonewline $file $text
close $file

read_liberty $stdcell_liberty
read_liberty $sram_copy
read_db $database
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    if {![file readable $::env(SPEF_SLOW)]} { stop "SPEF_SLOW $::env(SPEF_SLOW) is missing" }
    read_spef $::env(SPEF_SLOW)
    set parasitics "SPEF [file tail $::env(SPEF_SLOW)]"
} else {
    # Without an extraction the stages' fitted wire models are taken, because
    # the platform's 0.86e-4 pF/um on Metal5 read the derivative's tree 0.19 ns
    # short of the tree stage's own report (design review L5)
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.834E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 2.363E-04
    estimate_parasitics -placement
    set parasitics "placement estimate, fitted wire models"
}

set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { stop "constraints/func.sdc: $message" }
foreach clock {clk pclk} {
    if {![llength [get_clocks -quiet $clock]]} { stop "clock $clock is not defined" }
}
sta::worst_slack -max

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
# Every register clock pin and every macro clock pin counts, but not a cell
# whose own output is a clock (the clock gates). The later of the rise and
# fall latency is taken, so a sink is never measured on its quiet edge.
set sink_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] $pin
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    set clocked 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sink_pins [get_full_name $pin] $pin
            set clocked 1
        }
    }
    if {!$clocked} { stop "macro [$inst getName] has no clock pin on a clock" }
}

set latency   {}
set unclocked {}
dict for {name pin} $sink_pins {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue

    set vertex [lindex [$pin vertices] 0]
    set worst ""
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path eq "NULL"} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} {
            stop "unparsed arrival at $name: [$path tag]"
        }
        if {$mode ne "prop"} { stop "$clock is not propagated at $name" }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
        if {$worst eq "" || $time > [lindex $worst 1]} { set worst [list $clock $time] }
    }
    if {$worst eq ""} {
        lappend unclocked $name
        continue
    }
    dict set latency $name $worst
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that take D from an input port, or drive an output port, through
# combinational logic only. Timing paths find them with the case analysis
# applied, so the held scan enable and test mode do not pull in every flop.
# The reset synchronizers, reached only through RESET_B, are left out.
set port_registers {}
set clock_of_pin {}
dict for {name pin} $sink_pins {
    if {[dict exists $latency $name]} {
        dict set clock_of_pin [get_full_name [$pin instance]] $name
    }
}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end check_role] ne "setup"} continue
    set instance [get_full_name [[$path_end pin] instance]]
    if {[dict exists $clock_of_pin $instance]} {
        set port [get_full_name [lindex [[$path_end path] pins] end]]
        dict set port_registers [dict get $clock_of_pin $instance] [regsub {\[\d+\]$} $port {}]
    }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[dict exists $latency $name]} {
            dict set port_registers $name [regsub {\[\d+\]$} [get_full_name [$path_end pin]] {}]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $flow_dir/reports/insertion_delay.rpt w]
puts $report [format "%-24s %s" "database" $database]
puts $report [format "%-24s %s" "parasitics" $parasitics]
puts $report [format "%-24s %10.3f ns" "limit" $limit]
puts $report [format "%-24s %10.3f ns" "skew limit" $skew_limit]

foreach clock {clk pclk} {
    set times {}
    set over  {}
    dict for {name value} $latency {
        lassign $value source time
        if {$source ne $clock} continue
        lappend times $time
        if {$time > $limit} { lappend over [list $time $name] }
    }
    if {![llength $times]} {
        result 0 "$clock sinks" "no flop or SRAM clock pin is reached"
        continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-24s %10d" "$clock sinks" [llength $times]]
    puts $report [format "%-24s %10.3f ns" "$clock insertion min" $low]
    puts $report [format "%-24s %10.3f ns" "$clock insertion mean" $mean]
    puts $report [format "%-24s %10.3f ns" "$clock insertion max" $high]
    puts $report [format "%-24s %10d" "$clock sinks over limit" [llength $over]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        puts $report [format "  %-40s %10.3f ns" [lindex $entry 1] [lindex $entry 0]]
    }
    puts $report [format "%-24s %10.3f ns" "$clock skew" [expr {$high - $low}]]
    result [expr {![llength $over]}] "$clock insertion delay" \
        [format "%d sinks, %.3f to %.3f ns, %d over %.2f ns" [llength $times] $low $high [llength $over] $limit]
    result [expr {$high - $low <= $skew_limit}] "$clock skew" \
        [format "%.3f ns, latest less earliest, against %.2f ns" [expr {$high - $low}] $skew_limit]
    set clock_mean($clock) $mean
}

# SRAM clock pins against the registers of the same clock
set sram_times {}
foreach name [dict keys $latency] {
    if {[lsearch -exact $macros [get_full_name [[dict get $sink_pins $name] instance]]] >= 0} {
        set time [lindex [dict get $latency $name] 1]
        puts $report [format "  %-40s %10.3f ns" $name $time]
        puts [format "INFO  %-34s %.3f ns, %+.3f ns from the clk mean" $name $time [expr {$time - $clock_mean(clk)}]]
        lappend sram_times $time
    }
}
result [expr {[llength $sram_times] == [llength $macros] && [llength $macros] > 0}] "SRAM clock pins" \
    "[llength $sram_times] of [llength $macros] macros measured"

foreach clock {clk pclk} {
    set times {}
    foreach {name side} $port_registers {
        lassign [dict get $latency $name] source time
        if {$source eq $clock} { lappend times $time }
    }
    if {![llength $times]} {
        result 0 "$clock port registers" "none found"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    set late  [expr {[tcl::mathfunc::max {*}$times] - $mean}]
    puts $report [format "%-24s %10d" "$clock port registers" [llength $times]]
    puts $report [format "%-24s %10.3f ns" "$clock port mean" $mean]
    puts $report [format "%-24s %10.3f ns" "$clock port below mean" $early]
    puts $report [format "%-24s %10.3f ns" "$clock port above mean" $late]
    puts [format "INFO  %-34s %d registers, mean %.3f ns, %+.3f to %+.3f ns" "$clock port register spread" \
        [llength $times] $mean $early $late]
}

set buses {}
foreach {name port} $port_registers {
    dict incr buses $port
}
foreach port [lsort [dict keys $buses]] {
    puts $report [format "  %-40s %10d" $port [dict get $buses $port]]
}

result [expr {![llength $unclocked]}] "every sink clocked" "[llength $unclocked] without arrival [lrange $unclocked 0 4]"
close $report

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
