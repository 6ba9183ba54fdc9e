# ============================================================================
# scan.tcl  Scan flop replacement and scan enable
# ============================================================================
# scan_replace crashes on this kit once the power grid exists, so this stage
# runs between the floorplan and pdn.tcl.

source flow/setup.tcl
open_stage 2_1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
set_dft_config -clock_mixing no_mix
scan_replace

# Every replaced flop shifts while scan_en is high. The clock gates already
# have their SCE on scan_en from the RTL.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        $pin connect $scan_enable
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Scan inputs stay open until global placement has put every flop in its
# place. The chains are then stitched by location, seven on clk from
# scan_in[0] to scan_in[6] and one on pclk from scan_in[7], and none may end
# on a synchronizer's first stage. The counts below size them.
proc clock_source {pin} {
    while {true} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "unclocked" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "undriven" }
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} { set pin [$driver findITerm A] }
        if {$pin eq "NULL"} { return "[[$driver getMaster] getName] output" }
    }
}

set report [open $flow_dir/reports/scan.rpt w]
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend plain [$inst getName]
        continue
    }
    dict incr flops [clock_source [$inst findITerm CLK]]
}
dict for {clock count} $flops {
    puts $report [format "%-24s %6d scan flops" $clock $count]
}
puts $report [format "%-24s %6d" "flops without scan" [llength $plain]]
foreach name $plain {
    puts $report "  $name"
}
close $report
puts [exec cat $flow_dir/reports/scan.rpt]

save_stage 2_2_scan
