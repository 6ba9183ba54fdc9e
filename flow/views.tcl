# ============================================================================
# views.tcl  Parasitics and timing view of one corner
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set corner       $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# Only this corner is loaded. With both in one session, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top. The
# SRAM view is the run-time copy that setup.tcl writes for every stage, with
# the A_DOUT capacitance limit in pF.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    error "VIEW_CORNER is $corner, expected one of [dict keys $views]"
}
lassign [dict get $views $corner] stdcell_view sram_view
set sram_liberty $flow_dir/lib/${sram_master}_$sram_view.lib
if {![file exists $sram_liberty]} {
    error "$sram_liberty is missing, it is written by setup.tcl in every stage"
}

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$stdcell_view.lib
read_liberty -corner $corner $sram_liberty
read_db $flow_dir/6_final.odb
set block  [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's rules hold a single nominal model. As in sign-off, the
# capacitance unit of its extraction is then set to 1.12 pF at the slow
# corner and 0.88 pF at the fast one (the kit's max and min RC).
set rules $platform_dir/rcx_patterns.rules
if {![file exists $rules]} { error "extraction rules $rules are missing" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $flow_dir/6_final_nominal.spef
write_spef $nominal
set scale [dict get {slow 1.12 fast 0.88} $corner]
set spef  $flow_dir/6_final_$corner.spef
exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF\$" $spef}]} {
    error "$nominal has no capacitance unit of 1 PF to scale"
}
file delete $nominal
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), so the view is written from the constraints without
# set_driving_cell.
set ::clock_tree_built 1
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
set status [catch {read_sdc constraints/func.sdc} message options]
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell
if {$status} { return -options $options $message }

# The model would otherwise carry the source latency in its arcs.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set liberty $flow_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $liberty

set file [open $liberty]
set text [read $file]
close $file
set model_pins [regexp -all {\n\s*pin\s*\(} $text]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {![regexp "cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text] || $model_pins < $signal_ports} {
    error "$liberty holds $model_pins pins for the $signal_ports signal ports of $design"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $flow_dir/reports/views_$corner.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS ($corner)" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.3f ns" "setup TNS ($corner)" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.3f ns" "hold WNS ($corner)" [sta::worst_slack -min]]
puts $summary [format "%-24s %10d" "model pins" $model_pins]
puts $summary [format "%-24s %10d" "signal ports" $signal_ports]
puts $summary [format "%-24s %10.1f MB" "SPEF" [expr {[file size $spef] / 1e6}]]
close $summary
puts [exec cat $flow_dir/reports/views_$corner.rpt]
