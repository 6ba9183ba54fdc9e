# ============================================================================
# loop_paths.tcl  Setup slack of the accumulate loop by start group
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
set database     [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$flow_dir/6_final.odb"}]
set threads      [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set reports      $flow_dir/reports
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $reports $flow_dir/lib

# Corner, cell and SRAM views, extracted capacitance scale
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   1}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# Start groups, by register instance name. Every start point of the cone
# must fall in exactly one group.
set groups {
    "read word"           {^u_bank_hypothesis\.read_data\[\d+\]}
    "bypass"              {^u_mag_accum\.accumulate_bypass\[\d+\]}
    "magnitude"           {^u_mag_accum\.accumulate_magnitude\[\d+\]}
    "select and control"  {^u_mag_accum\.(select_read|magnitude_offset|hypothesis_enable|hypothesis_write)\M}
    "address"             {^u_mag_accum\.hypothesis_address\[\d+\]}
    "peak and APB reads"  {^u_(peak|core_regs)\.hypothesis_(enable|request|address)\M}
    "BIST port"           {^u_bist\.}
}

# LOOP_DROP_GROUP leaves one group out, to see the cone check fail
if {[info exists ::env(LOOP_DROP_GROUP)] && $::env(LOOP_DROP_GROUP) ne ""} {
    if {![dict exists $groups $::env(LOOP_DROP_GROUP)]} {
        stop "LOOP_DROP_GROUP '$::env(LOOP_DROP_GROUP)' is none of: [join [dict keys $groups] {, }]"
    }
    dict unset groups $::env(LOOP_DROP_GROUP)
}

# ----------------------------------------------------------------------------
# Corner sessions
# ----------------------------------------------------------------------------
# Each corner is timed in an OpenROAD session of its own. With several
# corners loaded together, a corner can take another one's clock-to-output
# delays (see views.tcl).
set corner [expr {[info exists ::env(LOOP_CORNER)] ? $::env(LOOP_CORNER) : ""}]
if {$corner eq ""} {
    file delete -force $reports/loop_paths.rpt
    foreach corner [dict keys $corners] {
        file delete -force $reports/loop_paths_$corner.tsv $reports/loop_paths_$corner.rpt
    }
    foreach corner [dict keys $corners] {
        set ::env(LOOP_CORNER) $corner
        puts "---- $corner corner"
        if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr}]} {
            stop "the $corner corner session failed"
        }
    }

    set figures {}
    foreach corner [dict keys $corners] {
        set file $reports/loop_paths_$corner.tsv
        if {![file readable $file]} { stop "$file is missing" }
        set stream [open $file]
        foreach line [split [string trim [read $stream]] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                group    { dict set figures $corner group [lindex $fields 1] [lrange $fields 2 end] }
                endpoint { dict set figures $corner endpoint [lindex $fields 1] [lrange $fields 2 end] }
                source   { dict set figures $corner source [lindex $fields 1] [lindex $fields 2] }
                untimed  { dict set figures $corner untimed [lrange $fields 1 end] }
                default  { stop "$file: unparsed line '$line'" }
            }
        }
        close $stream
        if {![dict exists $figures $corner group] || [dict size [dict get $figures $corner group]] != [dict size $groups]} {
            stop "$file does not hold every group"
        }
    }

    set report_file $reports/loop_paths.rpt
    set report [open $report_file w]
    puts $report [format "%-24s %s" "database" $database]
    dict for {corner view} $corners {
        puts $report [format "%-24s %s" "parasitics, $corner" [dict get $figures $corner source spef]]
    }
    puts $report [format "%-24s %s" "constraints" "constraints/func.sdc with its 5% OCV derate, propagated clocks"]
    puts $report ""

    puts $report "Worst setup path of each start group. The start and end points are those of"
    puts $report "the slow corner. Slacks in ns."
    puts $report ""
    set rule [string repeat - 176]
    puts $report [format "%-20s %6s  %-50s %-46s %8s %8s %8s" group starts "worst start" "worst end" slow typ fast]
    puts $report $rule
    set worst ""
    dict for {name pattern} $groups {
        lassign [dict get $figures slow group $name] count slack start end
        set row [format "%-20s %6d  %-50s %-46s" $name $count $start $end]
        foreach corner [dict keys $corners] {
            append row [format " %8.3f" [lindex [dict get $figures $corner group $name] 1]]
        }
        puts $report $row
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack $start $end] }
    }
    puts $report $rule
    lassign [dict get $figures slow untimed] constant blocked
    puts $report "Start points held by case analysis or tie cells, not timed: $constant"
    puts $report "Start points behind a gate that case analysis closes, not timed: $blocked"
    puts $report ""

    puts $report "Ten worst loop endpoints at the slow corner (ns)"
    puts $report ""
    puts $report [format "%-46s %8s %8s %8s  %s" endpoint slow typ fast "start point (slow)"]
    set ranked [lsort -real -index 1 [lmap {pin values} [dict get $figures slow endpoint] { list $pin {*}$values }]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry pin slack start
        set row [format "%-46s %8.3f" $pin $slack]
        foreach corner {typ fast} {
            if {![dict exists $figures $corner endpoint $pin]} { stop "$pin has no slack at the $corner corner" }
            append row [format " %8.3f" [lindex [dict get $figures $corner endpoint $pin] 0]]
        }
        puts $report "$row  $start"
    }
    puts $report ""
    close $report
    puts [exec cat $report_file]

    lassign $worst name slack start end
    result [expr {$slack >= 0}] "loop setup, slow corner" [format "%.3f ns, %s, %s to %s" $slack $name $start $end]
    puts "$failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# One corner: views
# ----------------------------------------------------------------------------
if {![dict exists $corners $corner]} { stop "LOOP_CORNER is $corner, expected one of [dict keys $corners]" }
lassign [dict get $corners $corner] stdcell_view sram_view scale
set stdcell_liberty $platform_dir/lib/$stdcell_view.lib
set sram_liberty    $platform_dir/lib/${sram_master}_$sram_view.lib
set spef_slow       [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : "$flow_dir/6_final_slow.spef"}]
set spef_fast       [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : "$flow_dir/6_final_fast.spef"}]
foreach file [list $database $stdcell_liberty $sram_liberty $spef_slow $spef_fast constraints/func.sdc] {
    if {![file readable $file]} { stop "$file is missing" }
}

# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is the pF. Sign-off and the stages read a copy in pF.
set stream [open $sram_liberty]
set text [read $stream]
close $stream
if {[regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text] != 1} {
    stop "$sram_liberty no longer has the one A_DOUT max_capacitance of 6.4e-14"
}
set sram_copy $flow_dir/lib/loop_paths_[file tail $sram_liberty]
set stream [open $sram_copy w]
puts -nonewline $stream $text
close $stream

read_liberty $stdcell_liberty
read_liberty $sram_copy
read_db $database

# ----------------------------------------------------------------------------
# One corner: parasitics and constraints
# ----------------------------------------------------------------------------
# Sign-off scales the nominal extraction by its capacitance unit, 1.12 pF at
# the slow corner and 0.88 pF at the fast one, and reads the nominal one at
# the typical corner. The views stage writes the slow and fast files, so the
# typical one is the slow file with its unit set back to 1 pF.
proc spef_header {file} {
    set stream [open $file]
    set head [read $stream 2000]
    close $stream
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $head -> unit] || ![regexp -line {^\*DIVIDER\s+(\S)\s*$} $head -> divider]} {
        stop "$file has no C_UNIT in PF or no DIVIDER in its header"
    }
    return [list $unit $divider]
}

set spef [expr {$corner eq "fast" ? $spef_fast : $spef_slow}]
lassign [spef_header $spef] unit divider
if {$divider ne "/"} { stop "$spef has the divider '$divider', the database names use /" }
set spef_label "$spef, C_UNIT $unit pF"
if {$corner eq "typ"} {
    if {$unit != 1.12} { stop "$spef has a capacitance unit of $unit pF, not the slow corner's 1.12 pF" }
    set nominal $flow_dir/loop_paths_typ.spef
    exec sed -e "1,40s/^\\*C_UNIT 1.12 PF\$/*C_UNIT 1 PF/" $spef > $nominal
    set spef $nominal
    lassign [spef_header $spef] unit divider
    set spef_label "$spef_slow, C_UNIT set to $unit pF"
}
if {$unit != $scale} { stop "$spef has a capacitance unit of $unit pF, the $corner corner needs $scale pF" }

# As in sign-off, the parasitics are read before the constraints, whose port
# budgets take the mean clock arrival, and again after them, because the
# timer keeps each net's reduced model from that first arrival query.
read_spef $spef
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { stop "constraints/func.sdc: $message" }

# Sign-off's analysis settings
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef
if {$corner eq "typ"} { file delete $nominal }

foreach clock {clk pclk} {
    if {![llength [get_clocks -quiet $clock]]} { stop "clock $clock is not defined" }
    if {![get_property [get_clocks $clock] is_propagated]} { stop "clock $clock is not propagated" }
}

# ----------------------------------------------------------------------------
# One corner: loop endpoints
# ----------------------------------------------------------------------------
# The hypothesis bank's macro and the accumulate unit's bypass register
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank_hypothesis.* [$inst getName]]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 1} { stop "[llength $macros] macros in u_bank_hypothesis, expected one: $macros" }
set sram [get_cells $macros]

set sram_pins {}
foreach pin [get_pins -of_objects $sram] {
    dict lappend sram_pins [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}] $pin
}
set endpoints {}
foreach {bus width} {A_DIN 64 A_BM 64 A_ADDR 8 A_WEN 1 A_MEN 1 A_CLK 1} {
    set found [expr {[dict exists $sram_pins $bus] ? [dict get $sram_pins $bus] : {}}]
    if {[llength $found] != $width} { stop "$macros has [llength $found] $bus pins, expected $width" }
    if {$bus ne "A_CLK"} { lappend endpoints {*}$found }
}

set bypass_bits {}
foreach cell [all_registers -cells] {
    if {![regexp {^u_mag_accum\.accumulate_bypass\[(\d+)\]} [get_full_name $cell] -> bit]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { dict lappend bypass_bits $bit $pin }
    }
}
for {set bit 0} {$bit < 64} {incr bit} {
    if {![dict exists $bypass_bits $bit] || [llength [dict get $bypass_bits $bit]] != 1} {
        stop "bypass register bit $bit has no single D pin"
    }
    lappend endpoints [dict get $bypass_bits $bit]
}
if {[dict size $bypass_bits] != 64} { stop "bypass register has [dict size $bypass_bits] bits, expected 64" }

# ----------------------------------------------------------------------------
# One corner: start points
# ----------------------------------------------------------------------------
# The timed cone follows timing arcs under the functional case analysis.
# The whole cone adds the pins that case analysis or tie cells hold, and
# the start points that reach the loop only through a gate they close.
proc start_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    return [get_full_name [get_cells -of_objects $pin]]
}

set timed {}
foreach pin [get_fanin -to $endpoints -flat -startpoints_only -trace_arcs timing] {
    dict set timed [get_full_name $pin] $pin
}
set constant {}
set blocked  {}
foreach pin [get_fanin -to $endpoints -flat -startpoints_only -trace_arcs all] {
    if {[dict exists $timed [get_full_name $pin]]} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant $pin
    } else {
        lappend blocked $pin
    }
}

set members {}
set ungrouped {}
dict for {name pin} $timed {
    set kinds [dict keys [dict filter $groups script {group pattern} { regexp $pattern [start_name $pin] }]]
    if {[llength $kinds] == 1} {
        dict lappend members [lindex $kinds 0] $pin
    } elseif {[llength $kinds] == 0} {
        lappend ungrouped $name
    } else {
        stop "$name falls in the groups [join $kinds {, }]"
    }
}
result [expr {![llength $ungrouped]}] "start points grouped" \
    "[dict size $timed] in the cone, [llength $ungrouped] in no group: [join [lrange $ungrouped 0 9] {, }]"
set empty [lmap name [dict keys $groups] { if {[dict exists $members $name]} continue; set name }]
result [expr {![llength $empty]}] "no empty group" "[dict size $groups] groups, empty: [join $empty {, }]"
if {$failures} { stop "the loop's start points do not match its groups" }

# ----------------------------------------------------------------------------
# One corner: annotation
# ----------------------------------------------------------------------------
# Every driver in the loop's data and clock cones must have its extracted
# net. The unannotated ones in a routed block are the clock tree's dummy
# loads and unused ports.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "unparsed report_parasitic_annotation"
}
set unannotated {}
foreach line [split $text \n] {
    set line [string map {\\ {}} [string trim $line]]
    if {$line ne "" && ![string match Found* $line]} { dict set unannotated $line 1 }
}
set bare {}
foreach pin [get_fanin -to [concat $endpoints [dict values $timed] [dict get $sram_pins A_CLK]] -flat -trace_arcs timing] {
    if {[get_property $pin direction] eq "output" || [$pin is_top_level_port]} {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[dict exists $unannotated $name]} { lappend bare $name }
    }
}
result [expr {![llength $bare]}] "loop nets annotated" \
    "$missing unannotated and $partial partly annotated drivers in the block, [llength $bare] in the loop [join [lrange $bare 0 9] {, }]"
if {$failures} { stop "the loop is not fully annotated" }

# ----------------------------------------------------------------------------
# One corner: paths
# ----------------------------------------------------------------------------
# A search frees the path ends of the one before, so only pins and figures
# are kept.
proc worst_end {from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    set end [lindex $ends 0]
    return [list [sta::time_sta_ui [$end slack]] [[[$end path] start_path] pin] [$end pin]]
}

# Registers by name, one bus to a line; tie cells by cell
proc summary {pins} {
    set buses {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            set name "port [get_full_name $pin]"
            dict lappend buses $name $name
        } elseif {[get_property $pin direction] eq "output"} {
            set name [get_property [get_cells -of_objects $pin] ref_name]
            dict lappend buses $name $name
        } else {
            set name [regsub {\$_\w+$} [get_full_name [get_cells -of_objects $pin]] {}]
            dict lappend buses [regsub {\[\d+\]$} $name {[*]}] $name
        }
    }
    set parts {}
    dict for {bus names} $buses {
        lappend parts [expr {[llength $names] > 1 ? "[llength $names] $bus" : [lindex $names 0]}]
    }
    return [join $parts ", "]
}

set results [open $reports/loop_paths_$corner.tsv w]
set detail  [open $reports/loop_paths_$corner.rpt w]
puts $results "source\tspef\t$spef_label"
puts $detail [format "%-24s %s" "database" $database]
puts $detail [format "%-24s %s" "corner" "$corner ($stdcell_view, $sram_view)"]
puts $detail [format "%-24s %s" "parasitics" $spef_label]
puts $detail [format "%-24s %s" "constraints" constraints/func.sdc]
puts $detail ""

# Worst path of each group
set table [format "%-20s %6s  %8s  %-50s %s" group starts slack "worst start" "worst end"]
set worst_paths {}
dict for {name pattern} $groups {
    set pins [dict get $members $name]
    set found [worst_end $pins $endpoints]
    if {$found eq ""} {
        result 0 "$name paths" "no timed path from [llength $pins] start points"
        continue
    }
    lassign $found slack start end
    lappend worst_paths $start $end
    puts $results [join [list group $name [llength $pins] [format %.6f $slack] [get_full_name $start] [get_full_name $end]] \t]
    append table \n [format "%-20s %6d  %8.3f  %-50s %s" $name [llength $pins] $slack [get_full_name $start] [get_full_name $end]]
}
puts $detail "Worst setup path of each start group (ns)"
puts $detail ""
puts $detail $table
puts $detail ""
puts $table

# Start points of each group
puts $detail "Start points"
puts $detail ""
dict for {name pattern} $groups {
    set pins [dict get $members $name]
    puts $detail [format "%-20s %6d  %s" $name [llength $pins] [summary $pins]]
}
set untimed [lmap pins [list $constant $blocked] { string trim "[llength $pins] [summary $pins]" }]
puts $results [join [list untimed {*}$untimed] \t]
puts $detail [format "%-20s %6s  %s" "held constant" [llength $constant] [summary $constant]]
puts $detail [format "%-20s %6s  %s" "behind a constant" [llength $blocked] [summary $blocked]]
puts $detail ""

# Worst path to each endpoint
set slacks {}
foreach end [find_timing_paths -to $endpoints -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
        dict set slacks $pin [list $slack [get_full_name [[[$end path] start_path] pin]] [$end check_role]]
    }
}
set untouched [lmap pin $endpoints { if {[dict exists $slacks [get_full_name $pin]]} continue; get_full_name $pin }]
result [expr {![llength $untouched]}] "every loop endpoint timed" \
    "[dict size $slacks] of [llength $endpoints], [llength $untouched] without a path [join [lrange $untouched 0 9] {, }]"

puts $detail "Worst setup path to each loop endpoint (ns)"
puts $detail ""
foreach entry [lsort -real -index 1 [lmap {pin figures} $slacks { list $pin {*}$figures }]] {
    lassign $entry pin slack start role
    puts $results [join [list endpoint $pin [format %.6f $slack] $start $role] \t]
    puts $detail [format "%-46s %8.3f  %-8s %s" $pin $slack $role $start]
}
puts $detail ""
close $results
close $detail

foreach {start end} $worst_paths {
    report_checks -from [get_cells -of_objects $start] -to $end -path_delay max \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/loop_paths_$corner.rpt
}

if {$failures} {
    file delete $reports/loop_paths_$corner.tsv
    stop "$failures failed at the $corner corner"
}
exit 0
