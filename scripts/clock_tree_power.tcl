# ============================================================================
# clock_tree_power.tcl  Power of each gated clock tree against its duty
# ============================================================================

# Run as openroad -threads 1 -exit scripts/clock_tree_power.tcl with
#   POWER_DB   database with the clock tree (the one the breakdown read)
#   POWER_OUT  folder of that breakdown, whose instances.tsv and
#              clock_gates.txt are read; trees.txt is written there

proc fail {message} {
    puts "$message"
    puts "CLOCK TREE POWER FAIL"
    exit 1
}

foreach name {POWER_DB POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(POWER_OUT)
foreach table {instances.tsv clock_gates.txt} {
    if {![file readable $out/$table] || [file size $out/$table] == 0} { fail "$out/$table is missing or empty" }
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Breakdown tables
# ----------------------------------------------------------------------------
set file [open $out/instances.tsv]
gets $file header
if {[lrange [split $header \t] 6 7] ne {class unit}} { fail "$out/instances.tsv has no class and unit columns" }
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total class unit
    if {[regexp {^clock_tree([0-9]+)_} $name -> tree]} {
        if {![info exists tree_power($tree)]} { set tree_power($tree) 0.0; set tree_cells($tree) 0 }
        set tree_power($tree) [expr {$tree_power($tree) + $total}]
        incr tree_cells($tree)
    }
}
close $file
if {[array size tree_power] == 0} { fail "no clock_tree cells in $out/instances.tsv" }

set file [open $out/clock_gates.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(?:port \S+|\S+)\s+([0-9]+)\s+[0-9.]+\s+([0-9.]+)%} $line -> gate registers open]} {
        set gate_registers($gate) $registers
        set gate_open($gate) [expr {$open / 100.0}]
    }
}
close $file

# ----------------------------------------------------------------------------
# Tree heads and sinks
# ----------------------------------------------------------------------------
# A tree's root hangs on its clock gate, or on a level buffer for the
# ungated registers of the logic region, which are clocked every cycle.
proc sinks_below {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set name [[$load getInst] getName]
            if {[regexp {^clock_tree[0-9]+_} $name]} {
                incr count [sinks_below [$load getInst]]
            } else {
                incr count
            }
        }
    }
    return $count
}

set rows {}
set weighted 0.0
set power 0.0
foreach tree [lsort -integer [array names tree_power]] {
    set root [$block findInst clock_tree${tree}_root]
    if {$root eq "NULL"} { fail "tree $tree has no root clock_tree${tree}_root" }
    set head "undriven"
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} { set head [string map {\\ {}} [[$driver getInst] getName]] }
        }
    }
    set sinks [sinks_below $root]
    set open [expr {[info exists gate_open($head)] ? $gate_open($head) : 1.0}]
    set weighted [expr {$weighted + $sinks * $open}]
    set power [expr {$power + $tree_power($tree)}]
    lappend rows [list $tree $head $sinks $open $tree_cells($tree) $tree_power($tree)]
}

set file [open $out/trees.txt w]
puts $file "# Clock trees below the hub, from root to leaf, with the sinks each drives"
puts $file "# and the duty of its gate (1 for the ungated tree)."
puts $file [format "%-5s %-44s %6s %7s %6s %9s %12s" tree head sinks open cells tree_mw uw_per_sink]
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row tree head sinks open cells total
    set per_sink [expr {$sinks * $open > 0 ? 1e6 * $total / ($sinks * $open) : 0.0}]
    puts $file [format "%-5s %-44s %6d %6.1f%% %6d %9.3f %12.3f" $tree $head $sinks [expr {100.0 * $open}] \
        $cells [expr {1e3 * $total}] $per_sink]
}
puts $file [format "%-50s %6s %7s %6s %9.3f" "all trees" "" "" "" [expr {1e3 * $power}]]
puts $file [format "%-50s %14.1f" "sinks weighted by duty" $weighted]
puts $file [format "%-50s %14.3f" "uW per sink clocked every cycle" [expr {1e6 * $power / $weighted}]]
close $file

set file [open $out/trees.txt]
puts [read $file]
close $file
puts "CLOCK TREE POWER PASS"
