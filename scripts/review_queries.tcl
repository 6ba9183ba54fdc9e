# ============================================================================
# review_queries.tcl  Review findings S4 and S8 on a final database
# ============================================================================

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
set database     [expr {[info exists ::env(REVIEW_ODB)] ? $::env(REVIEW_ODB) : "$flow_dir/6_final.odb"}]
set threads      [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set reports      $flow_dir/reports
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $reports $flow_dir/lib

# The stage databases and parasitics are taken from the database's folder
set folder    [file dirname $database]
set spef_slow [file rootname $database]_slow.spef
set spef_fast [file rootname $database]_fast.spef

# Corner, cell and SRAM views, extracted capacitance scale
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# Stages that run hold repair, in flow order
set stages {
    4_cts    "tree"
    5_3_eco  "ECO round 1"
    5_3_eco2 "ECO round 2"
    5_5_hold "hold"
}

# Hold buffers by name, as the ECO rounds find them, and delay cells.
# REVIEW_HOLD_PATTERN replaces the name pattern and drops the delay cells,
# to see an empty query fail.
set hold_name   {(^|/)hold\d+$}
set hold_master sg13g2_dlygate*
if {[info exists ::env(REVIEW_HOLD_PATTERN)] && $::env(REVIEW_HOLD_PATTERN) ne ""} {
    set hold_name   $::env(REVIEW_HOLD_PATTERN)
    set hold_master ""
}

proc is_hold_cell {name master} {
    return [expr {[regexp $::hold_name $name] || [string match $::hold_master $master]}]
}

set session [expr {[info exists ::env(REVIEW_SESSION)] ? $::env(REVIEW_SESSION) : ""}]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Each stage database and each corner and reading order has an OpenROAD
# session of its own. The constraints pick the port reference register once,
# when they are read, and OpenSTA refuses a second reading with another one.
if {$session eq ""} {
    set inputs [list $database $spef_slow $spef_fast constraints/func.sdc]
    foreach stage [dict keys $stages] { lappend inputs $folder/$stage.odb }
    foreach file $inputs {
        if {![file readable $file]} { stop "$file is missing" }
    }

    set runs {}
    foreach stage [concat [dict keys $stages] final] { lappend runs [list stage $stage] }
    foreach corner [dict keys $corners] {
        foreach order {before after} { lappend runs [list timing $corner $order] }
    }
    foreach run $runs {
        set file $reports/review_[join $run _].tsv
        file delete -force $file
        set ::env(REVIEW_SESSION) $run
        puts "---- session: $run"
        if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr}]} {
            stop "the session '$run' failed"
        }
        if {![file readable $file]} { stop "$file is missing" }
    }

    # Session results
    set cells    {}
    set figures  {}
    foreach run $runs {
        set file $reports/review_[join $run _].tsv
        set stream [open $file]
        set lines [split [string trim [read $stream]] \n]
        close $stream
        set key [lrange $run 1 end]
        foreach line $lines {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                hold      { dict set cells $key [lindex $fields 1] [lindex $fields 2] }
                reference { dict set figures $key reference [lindex $fields 1] [lrange $fields 2 end] }
                port      { dict set figures $key port [lrange $fields 1 3] [lrange $fields 4 end] }
                loop      { dict set figures $key loop [lrange $fields 1 end] }
                on_loop   { dict set figures $key on_loop [lindex $fields 1] [lrange $fields 2 end] }
                din       { dict set figures $key din [lindex $fields 1] [lrange $fields 2 end] }
                default   { stop "$file: unparsed line '$line'" }
            }
        }
    }

    # Stage that added each hold cell: the first stage database holding it
    foreach key [concat [dict keys $stages] final] {
        if {![dict exists $cells $key]} { stop "no hold cell in the $key database" }
    }
    set added {}
    dict for {name master} [dict get $cells final] {
        foreach stage [dict keys $stages] {
            if {[dict exists $cells $stage $name]} {
                dict set added $name $stage
                break
            }
        }
        if {![dict exists $added $name]} { stop "hold cell $name is in no stage database" }
    }

    foreach key {{slow before} {slow after} {fast before} {fast after}} {
        foreach section {reference port} {
            if {![dict exists $figures $key $section]} { stop "no $section figures from the session '$key'" }
        }
        foreach clock {clk pclk} {
            if {![dict exists $figures $key reference $clock]} { stop "no $clock reference register from the session '$key'" }
        }
    }
    foreach section {loop on_loop din} {
        if {![dict exists $figures {slow after} $section]} { stop "no $section figures from the slow corner" }
    }

    set report_file $reports/review_queries.rpt
    set report [open $report_file w]
    puts $report [format "%-24s %s" "database" $database]
    puts $report [format "%-24s %s" "parasitics" "$spef_slow, $spef_fast"]
    puts $report [format "%-24s %s" "stage databases" [join [lmap stage [dict keys $stages] { set stage $stage.odb }] {, }]]
    puts $report [format "%-24s %s" "constraints" "constraints/func.sdc, 5% OCV, propagated clocks, one corner a session"]
    puts $report ""

    # ------------------------------------------------------------------------
    # S4: hold cells on the accumulate loop
    # ------------------------------------------------------------------------
    set on_loop [dict get $figures {slow after} on_loop]
    foreach name [dict keys $on_loop] {
        if {![dict exists $added $name]} { stop "hold cell $name on a loop path is not in the final database" }
    }
    set ranked [lsort -real -index 2 [lmap {name values} $on_loop { list $name [dict get $added $name] {*}$values }]]
    lassign [dict get $figures {slow after} loop] loop_slack loop_start loop_end loop_cells

    puts $report "S4  Hold cells (hold buffers and delay cells) on loop paths, by the stage"
    puts $report "    that added them. Worst setup slack through a cell to a loop endpoint,"
    puts $report "    slow corner, ns."
    puts $report ""
    puts $report [format "    %-12s %-10s %8s %8s %10s" stage database "in block" "on loop" "worst"]
    dict for {stage label} $stages {
        set count [llength [lmap {name from} $added { if {$from ne $stage} continue; set name }]]
        set rows [lmap row $ranked { if {[lindex $row 1] ne $stage} continue; set row }]
        set worst none
        if {[llength $rows]} { set worst [format %.3f [lindex $rows 0 2]] }
        puts $report [format "    %-12s %-10s %8d %8d %10s" $label $stage $count [llength $rows] $worst]
    }
    puts $report [format "    %-12s %-10s %8d %8d %10.3f" total "" [dict size $added] [llength $ranked] [lindex $ranked 0 2]]
    puts $report ""
    puts $report [format "    Worst loop path: %.3f ns, %s to %s, through %d hold cells" $loop_slack $loop_start $loop_end $loop_cells]

    set din [dict get $figures {slow after} din]
    set through [lsort -real -index 1 [lmap {pin values} $din { if {![llength [lindex $values 1]]} continue; list $pin {*}$values }]]
    set line [format "    Worst setup paths to the hypothesis bank's A_DIN through a hold cell: %d of %d" [llength $through] [dict size $din]]
    if {[llength $through]} {
        set from {}
        foreach row $through {
            foreach name [lindex $row 2] {
                if {![dict exists $added $name]} { stop "hold cell $name on an A_DIN path is not in the final database" }
                dict set from [dict get $added $name] 1
            }
        }
        append line [format ",\n    worst %.3f ns at %s, cells added by %s" [lindex $through 0 1] [lindex $through 0 0] \
                         [join [lmap stage [dict keys $from] { dict get $stages $stage }] {, }]]
    }
    puts $report $line
    puts $report ""
    puts $report [format "    %-46s %-10s %8s  %-50s %s" "cell (ten worst)" stage slack "worst start" "worst end"]
    foreach row [lrange $ranked 0 9] {
        lassign $row name stage slack start end
        puts $report [format "    %-46s %-10s %8.3f  %-50s %s" $name $stage $slack $start $end]
    }
    puts $report ""

    # ------------------------------------------------------------------------
    # S8: port reference register and reading order
    # ------------------------------------------------------------------------
    puts $report "S8  Port reference register with the constraints read before the parasitics"
    puts $report "    and after them. Clock arrival early to late at the register, the mean of"
    puts $report "    the registers' mid arrivals, and the register's offset from it, ns."
    puts $report ""
    puts $report [format "    %-6s %-6s %-7s %-54s %7s %7s %7s %7s" corner clock order register early late mean offset]
    dict for {corner view} $corners {
        foreach clock {clk pclk} {
            foreach order {before after} {
                lassign [dict get $figures [list $corner $order] reference $clock] register early late mean
                set offset [expr {round(1000 * (($early + $late) / 2 - $mean)) / 1000.0}]
                puts $report [format "    %-6s %-6s %-7s %-54s %7.3f %7.3f %7.3f %+7.3f" $corner $clock $order $register \
                                  $early $late $mean [expr {$offset == 0 ? 0.0 : $offset}]]
            }
        }
    }
    puts $report ""
    puts $report "    Worst port slack by budget clock, ns (difference is after less before)"
    puts $report ""
    puts $report [format "    %-6s %-6s %-7s %-6s %8s %8s %10s  %s" corner clock ports check before after difference "worst port (after)"]
    set pairs 0
    dict for {corner view} $corners {
        foreach clock {clk pclk} {
            foreach direction {in out} {
                foreach check {setup hold} {
                    set key [list $direction $check $clock]
                    if {![dict exists $figures [list $corner before] port $key] || ![dict exists $figures [list $corner after] port $key]} {
                        stop "no $check slack of the $clock $direction ports at the $corner corner"
                    }
                    set before [lindex [dict get $figures [list $corner before] port $key] 0]
                    lassign [dict get $figures [list $corner after] port $key] after port
                    puts $report [format "    %-6s %-6s %-7s %-6s %8.3f %8.3f %+10.3f  %s" $corner $clock $direction $check \
                                      $before $after [expr {$after - $before}] $port]
                    incr pairs
                }
            }
        }
    }
    puts $report ""

    # Whole list of the loop's hold cells, after the summary
    puts $report "Every hold cell on a loop path, slow corner (ns)"
    puts $report ""
    foreach row $ranked {
        lassign $row name stage slack start end
        puts $report [format "%-46s %-10s %8.3f  %-50s %s" $name $stage $slack $start $end]
    }
    close $report

    set stream [open $report_file]
    set text [read $stream]
    close $stream
    foreach line [split [string range $text 0 [string first "Every hold cell" $text]-1] \n] {
        puts $line
    }
    puts "review queries: [llength $ranked] hold cells on loop paths, $pairs port slack pairs, whole list in $report_file"
    exit 0
}

# ----------------------------------------------------------------------------
# Stage session: hold cells of one database
# ----------------------------------------------------------------------------
lassign $session kind stage order
set results [open $reports/review_[join $session _].tsv w]

if {$kind eq "stage"} {
    set file [expr {$stage eq "final" ? $database : "$folder/$stage.odb"}]
    read_db $file
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {![is_hold_cell $name $master]} continue
        puts $results "hold\t$name\t$master"
        incr count
    }
    close $results
    if {!$count} { stop "no hold cell in $file" }
    puts "$file: $count hold cells"
    exit 0
}

# ----------------------------------------------------------------------------
# Timing session: views
# ----------------------------------------------------------------------------
set corner $stage
if {$kind ne "timing" || ![dict exists $corners $corner] || $order ni {before after}} {
    stop "REVIEW_SESSION is '$session'"
}
lassign [dict get $corners $corner] stdcell_view sram_view scale
set stdcell_liberty $platform_dir/lib/$stdcell_view.lib
set sram_liberty    $platform_dir/lib/${sram_master}_$sram_view.lib
foreach file [list $stdcell_liberty $sram_liberty] {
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
set sram_copy $flow_dir/lib/review_[file tail $sram_liberty]
set stream [open $sram_copy w]
puts -nonewline $stream $text
close $stream

read_liberty $stdcell_liberty
read_liberty $sram_copy
read_db $database

# ----------------------------------------------------------------------------
# Timing session: parasitics and constraints
# ----------------------------------------------------------------------------
set spef [expr {$corner eq "fast" ? $spef_fast : $spef_slow}]
set stream [open $spef]
set head [read $stream 2000]
close $stream
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $head -> unit]} { stop "$spef has no C_UNIT in PF" }
if {$unit != $scale} { stop "$spef has a capacitance unit of $unit pF, the $corner corner needs $scale pF" }

# Sign-off reads the parasitics before the constraints and again after
# them. The ECO rounds read the constraints first, with no parasitics.
if {$order eq "after"} { read_spef $spef }
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { stop "constraints/func.sdc: $message" }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

foreach clock {clk pclk} {
    if {![llength [get_clocks -quiet $clock]]} { stop "clock $clock is not defined" }
    if {![get_property [get_clocks $clock] is_propagated]} { stop "clock $clock is not propagated" }
}

# ----------------------------------------------------------------------------
# Timing session: port reference registers
# ----------------------------------------------------------------------------
# The functional constraints keep each clock's budget words in a variable.
# The mean comes first, because it brings the arrivals up to date.
foreach {clock words} [list clk $::core_clock pclk $::apb_clock] {
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} { stop "the $clock budgets have no reference register: $words" }
    set pin [lindex $words $index+1]
    set mean [mean_clock_arrival $clock]
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} { stop "[get_full_name $pin] has no $side clock arrival" }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    set register [regsub {\$_\w+/CLK$} [get_full_name $pin] {}]
    puts $results [join [list reference $clock $register {*}[lmap time [concat $arrivals $mean] { format %.6f $time }]] \t]
}

# ----------------------------------------------------------------------------
# Timing session: port slack
# ----------------------------------------------------------------------------
set port_paths [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]]
foreach {direction selection} $port_paths {
    set role [expr {$direction eq "in" ? "startpoint" : "endpoint"}]
    foreach {check side} {setup max hold min} {
        set worst {}
        foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 100000 \
                         -endpoint_path_count 1 -sort_by_slack] {
            set clock [get_property $end ${role}_clock]
            if {$clock eq "" || $clock eq "NULL"} continue
            set clock [get_full_name $clock]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $slack [get_full_name [get_property $end $role]]]
            }
        }
        foreach clock {clk pclk} {
            if {![dict exists $worst $clock]} { stop "no $check path on the $clock $direction ports" }
            lassign [dict get $worst $clock] slack port
            puts $results [join [list port $direction $check $clock [format %.6f $slack] $port] \t]
        }
    }
}

if {$corner ne "slow" || $order ne "after"} {
    close $results
    exit 0
}

# ----------------------------------------------------------------------------
# Slow corner: loop endpoints
# ----------------------------------------------------------------------------
# The hypothesis bank's data, mask, address and enables and the
# accumulate unit's bypass register, as in the loop path report
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank_hypothesis.* [$inst getName]]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 1} { stop "[llength $macros] macros in u_bank_hypothesis, expected one: $macros" }

set sram_pins {}
foreach pin [get_pins -of_objects [get_cells $macros]] {
    dict lappend sram_pins [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}] $pin
}
set endpoints {}
foreach {bus width} {A_DIN 64 A_BM 64 A_ADDR 8 A_WEN 1 A_MEN 1} {
    set found [expr {[dict exists $sram_pins $bus] ? [dict get $sram_pins $bus] : {}}]
    if {[llength $found] != $width} { stop "$macros has [llength $found] $bus pins, expected $width" }
    lappend endpoints {*}$found
}
set bypass_pins {}
foreach cell [all_registers -cells] {
    if {![regexp {^u_mag_accum\.accumulate_bypass\[\d+\]} [get_full_name $cell]]} continue
    lappend bypass_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
}
if {[llength $bypass_pins] != 64} { stop "bypass register has [llength $bypass_pins] D pins, expected 64" }
lappend endpoints {*}$bypass_pins

# ----------------------------------------------------------------------------
# Slow corner: hold cells on loop paths
# ----------------------------------------------------------------------------
proc hold_cells_on {path} {
    set names {}
    foreach pin [$path pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[is_hold_cell [get_full_name $cell] [get_property $cell ref_name]]} { lappend names [get_full_name $cell] }
    }
    return [lsort -unique $names]
}

set ends [find_timing_paths -to $endpoints -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { stop "no setup path to the loop endpoints" }
set end [lindex $ends 0]
puts $results [join [list loop [format %.6f [sta::time_sta_ui [$end slack]]] \
                         [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] \
                         [llength [hold_cells_on [$end path]]]] \t]

# A cell in the loop's timed fan-in lies on a path from one of its start
# points to one of its endpoints
set count 0
foreach pin [get_fanin -to $endpoints -flat -trace_arcs timing] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![is_hold_cell [get_full_name $cell] [get_property $cell ref_name]]} continue
    set ends [find_timing_paths -through $pin -to $endpoints -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { stop "no setup path through [get_full_name $pin] to the loop endpoints" }
    set end [lindex $ends 0]
    puts $results [join [list on_loop [get_full_name $cell] [format %.6f [sta::time_sta_ui [$end slack]]] \
                             [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]] \t]
    incr count
}
if {!$count} { stop "no hold cell on a loop path" }

# Worst setup path to each data input of the bank, as review finding S4 counted them
set count 0
foreach end [find_timing_paths -to [dict get $sram_pins A_DIN] -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    puts $results [join [list din [get_full_name [$end pin]] [format %.6f [sta::time_sta_ui [$end slack]]] \
                             [hold_cells_on [$end path]]] \t]
    incr count
}
if {$count != 64} { stop "$count setup paths to the hypothesis bank's A_DIN, expected 64" }

close $results
exit 0
