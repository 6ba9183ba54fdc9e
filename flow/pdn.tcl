# ============================================================================
# pdn.tcl  Power grid
# ============================================================================

source flow/setup.tcl
open_stage 2_2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails under the rows and TopMetal1 straps from north to south over
# the whole core, which are the block's supply pins. TopMetal2 stays with the
# chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.00 -spacing 33.80 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. One VDD
# and one VSS strap on Metal5 cross each macro and climb to TopMetal1. The
# VDD strap is centred on the macro, where VDDARRAY! reaches in both R0 and
# MX. Metal5 is the only signal layer over a macro, so the straps are few and
# the lower 55 um stay free for east-west signals such as the sample stream.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 8.00 -spacing 4.00 -pitch 200.00 -offset 59.39 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $flow_dir/reports/pdn.rpt w]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    puts $report "[$net getName]: [lsort -stride 2 -index 0 $layers]"
}

# Straps over the macro column, as offsets from each macro's lower edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
                if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
                if {[$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]} continue
                lappend straps [format "%s %.2f-%.2f" $net \
                    [expr {double([$wire yMin] - [$box yMin]) / $dbu}] [expr {double([$wire yMax] - [$box yMin]) / $dbu}]]
            }
        }
    }
    puts $report [format "%-28s %-3s %s" [$inst getName] [$inst getOrient] [lsort -unique $straps]]
}
close $report
puts [exec cat $flow_dir/reports/pdn.rpt]

save_stage 2_3_pdn
