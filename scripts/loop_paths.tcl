# ============================================================================
# loop_paths.tcl  Setup slack of the accumulate loop
# ============================================================================

source flow/setup.tcl
set routed_odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$flow_dir/6_final.odb"}]
if {![file exists $routed_odb]} { error "database $routed_odb is missing" }
read_db $routed_odb
setup_design
set block [ord::get_db_block]

set wired_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wired_nets }
}
set ::clock_tree_built [expr {$wired_nets > 0}]
read_constraints constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    set parasitics "SPEF $::env(SPEF_SLOW)"
} elseif {$wired_nets} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, no wires in the database"
}

# ----------------------------------------------------------------------------
# Loop objects
# ----------------------------------------------------------------------------
# The hypothesis bank wrapper registers the macro's A_DOUT (read_data), and
# the accumulate unit keeps the last result as its bypass. Each of the two
# registers and the macro's A_DIN must be present on all 64 bits. The flops'
# tie cells carry their names too, so only sequential cells count.
proc loop_pins {pattern pin_name} {
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName] -> bit] || ![[$inst getMaster] isSequential]} continue
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        if {$pin eq "NULL" || $pin eq ""} { error "[$inst getName] has no pin $pin_name" }
        dict lappend pins $bit $pin
    }
    set missing {}
    for {set bit 0} {$bit < 64} {incr bit} {
        if {![dict exists $pins $bit]} { lappend missing $bit }
    }
    if {[llength $missing] || [dict size $pins] != 64} {
        error "$pattern $pin_name: bits missing: $missing ([dict size $pins] found)"
    }
    dict for {bit found} $pins {
        if {[llength $found] != 1} { error "$pattern: bit $bit matches [llength $found] instances" }
    }
    return $pins
}

set read_word   [loop_pins {^u_bank_hypothesis\.read_data\\?\[(\d+)\\?\]\$} CLK]
set bypass_from [loop_pins {^u_mag_accum\.accumulate_bypass\\?\[(\d+)\\?\]\$} CLK]
set bypass_to   [loop_pins {^u_mag_accum\.accumulate_bypass\\?\[(\d+)\\?\]\$} D]

set sram [$block findInst u_bank_hypothesis.u_sram]
if {$sram eq "NULL"} { error "hypothesis SRAM u_bank_hypothesis.u_sram is missing" }
set write_data [dict create]
for {set bit 0} {$bit < 64} {incr bit} {
    set pin [sta::find_pin "[$sram getName]/A_DIN\[$bit\]"]
    if {$pin eq "NULL" || $pin eq ""} { error "[$sram getName] has no pin A_DIN\[$bit\]" }
    dict set write_data $bit $pin
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# A search frees the path ends of the one before, so only their pins are kept.
set groups {
    "read word to A_DIN"  read_word   write_data
    "read word to bypass" read_word   bypass_to
    "bypass to A_DIN"     bypass_from write_data
    "bypass to bypass"    bypass_from bypass_to
}

proc worst_path {from_pins to_pins} {
    set ends [find_timing_paths -from $from_pins -to $to_pins -corner slow \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [lindex $ends 0]
}

proc bits {pins low high} {
    set found {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend found {*}[dict get $pins $bit] }
    return $found
}

set report_file $flow_dir/reports/loop_paths.rpt
set report [open $report_file w]
puts $report [format "%-24s %s" "database" $routed_odb]
puts $report [format "%-24s %s" "parasitics" $parasitics]
puts $report [format "%-24s %s" "corner" slow]
puts $report ""
puts $report [format "%-24s %10s     %-48s %s" "group" "slack" "startpoint" "endpoint"]

set problems {}
set worst_ends {}
foreach {name from to} $groups {
    set end [worst_path [bits [set $from] 0 63] [bits [set $to] 0 63]]
    if {$end eq ""} {
        lappend problems "$name: no path"
        puts $report [format "%-24s %10s" $name "no path"]
        continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    puts $report [format "%-24s %10.3f ns  %-48s %s" $name $slack \
        [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    if {$slack < 0} { lappend problems [format "%s: slack %.3f ns" $name $slack] }
    lappend worst_ends [[[$end path] start_path] pin] [$end pin]
}

puts $report ""
puts $report "Worst slack of each field (ns)"
puts $report [format "%-8s %20s %20s %20s %20s" "bits" {*}[lmap {name from to} $groups {set name}]]
for {set field 0} {$field < 4} {incr field} {
    set low  [expr {16 * $field}]
    set high [expr {$low + 15}]
    set row [list "$high:$low"]
    foreach {name from to} $groups {
        set end [worst_path [bits [set $from] 0 63] [bits [set $to] $low $high]]
        if {$end eq ""} {
            lappend problems "$name, bits $high:$low: no path"
            lappend row "no path"
            continue
        }
        lappend row [format "%.3f" [sta::time_sta_ui [$end slack]]]
    }
    puts $report [format "%-8s %20s %20s %20s %20s" {*}$row]
}
puts $report ""
close $report

foreach {start end} $worst_ends {
    report_checks -through $start -to $end -corner slow \
        -path_delay max -format full_clock_expanded >> $report_file
}
puts [exec cat $report_file]

if {[llength $problems]} {
    error "accumulate loop: [join $problems {; }]"
}
