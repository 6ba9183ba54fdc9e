# ============================================================================
# floorplan.tcl  Outline, macro column, keep-outs and pins
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints constraints/func.sdc
setup_design

# ABC leaves about one buffer for every logic cell on this kit. They go
# before the outline is sized, and repair puts back those that timing needs.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set site_width  0.48
set row_height  3.78

# Each outline was fixed from its design's netlist at 53%, as derived in
# the specification (one lane at RTL freeze, section 6.1; the two-lane
# derivative at its first synthesis, section 11). A later netlist change
# moves utilization, never the outline. The margin is three rows, rounded
# sideways to the site grid, so the core lies on the row, site and track
# grids on every side.
array set core_grid {
    rishi_acq    {371 3515}
    rishi_acq_l2 {388 3678}
}
lassign $core_grid($design) rows sites
set margin_y    [expr {3 * $row_height}]
set margin_x    [expr {ceil($margin_y / $site_width) * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]

set stdcell_area 0.0
set macro_area   0.0
set logic_cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![regexp {^sg13g2_(tie|buf_)} [$master getName]]} { incr logic_cells }

    # Every tied pin gets a tie cell of its own below, counted here already.
    if {[regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} {
        set tied 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set tied [expr {[llength [[$pin getNet] getITerms]] - 1}]
            }
        }
        set area [expr {$area * max(1, $tied)}]
    }
    set stdcell_area [expr {$stdcell_area + $area}]
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The kit's own tracks miss the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# One tie cell for each tied pin, placed beside it
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------
# Four face-to-face pairs from north to south. The upper bank of each pair is
# upright and the lower one mirrored, so that both pin edges face one shared
# channel. Neighbouring pairs stand back to back.
set bank_order {reference spectrum data_a0 data_a1 data_b0 data_b1 capture hypothesis}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_bank_(\w+)[./]u_sram$} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] is not a bank wrapper's u_sram"
    }
    set bank_inst($bank) $inst
}
if {[lsort [array names bank_inst]] ne [lsort $bank_order]} {
    error "banks found: [lsort [array names bank_inst]], expected: [lsort $bank_order]"
}

set macro_master [$bank_inst(reference) getMaster]
set macro_width  [$macro_master getWidth]
set macro_height [$macro_master getHeight]

# The Metal2 stubs end 0.025 um inside a macro's back edge, so abutted
# backs break Metal2 spacing. Gaps of 2 um pass the kit's DRC.
set back_gap     [expr {round(2.0 * $dbu)}]
set core_box     [$block getCoreArea]
set core_free    [expr {[$core_box dy] - 8 * $macro_height - 3 * $back_gap}]
set channel      [expr {$core_free / 4 / 10 * 10}]
if {$channel < 60 * $dbu} {
    error "channels of [expr {$channel / double($dbu)}] um leave no room for the bank buses"
}

set column_x [$core_box xMin]
set y [$core_box yMax]
foreach {upper lower} $bank_order {
    set y [expr {$y - $macro_height}]
    $bank_inst($upper) setOrient R0
    $bank_inst($upper) setLocation $column_x $y
    set y [expr {$y - $channel - $macro_height}]
    $bank_inst($lower) setOrient MX
    $bank_inst($lower) setLocation $column_x $y
    set y [expr {$y - $back_gap}]
}
foreach bank $bank_order {
    $bank_inst($bank) setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------
# Rows stop short of every macro. That clears the back-to-back gaps and
# leaves the pin edges free for the bank buses to drop onto Metal3. Above
# and below, 2 um left 1.565 um of PWell between a row's NWell and the
# macro's, under the kit's 1.8 um (NW.b1, runs P14 and P16), so rows stop
# 2.5 um short there.
cut_rows -halo_width_x 2 -halo_width_y 2.5

# The channels hold only what has to sit beside the bank pins: the read data
# registers, which take A_DOUT with no logic before them, and the tie cells
# of the macros' unused BIST pins. The BIST multiplexers and the write logic
# stand at the channel mouths just east of the column, where nets can reach
# them from three sides. Each channel is an exclusive region of its own, and
# a bank's registers and ties are fenced into its own pair's channel. With
# one region over all four, the placer put the capture bank's read registers
# in the pair B channel beside the engine, and their A_DOUT nets crossed two
# channels (run P5).
set column_right [expr {$column_x + $macro_width}]
foreach {upper lower} $bank_order {
    set region [odb::dbRegion_create $block channel_$upper]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $column_x [[$bank_inst($lower) getBBox] yMax] \
        $column_right [[$bank_inst($upper) getBBox] yMin]
    set group [odb::dbGroup_create $region channel_${upper}_cells]
    set channel_group($upper) $group
    set channel_group($lower) $group
}

set channel_cells 0
foreach bank $bank_order {
    foreach pin [$bank_inst($bank) getITerms] {
        if {[$pin getNet] eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
        foreach other [[$pin getNet] getITerms] {
            set inst [$other getInst]
            set master [[$inst getMaster] getName]
            set read_register [expr {[$pin isOutputSignal] && [[$other getMTerm] getName] eq "D"}]
            set tie [expr {[$pin isInputSignal] && [regexp {^sg13g2_tie(lo|hi)$} $master]}]
            if {($read_register || $tie) && [$inst getGroup] eq "NULL"} {
                $channel_group($bank) addInst $inst
                incr channel_cells
            }

            # The read registers have no reset, so each RESET_B has a tie
            # cell of its own, which stays beside its register.
            if {$read_register} {
                set reset_net [[$inst findITerm RESET_B] getNet]
                foreach driver [$reset_net getITerms] {
                    set tie_cell [$driver getInst]
                    if {[$driver isOutputSignal] && [$tie_cell getGroup] eq "NULL"
                        && [regexp {^sg13g2_tie(lo|hi)$} [[$tie_cell getMaster] getName]]} {
                        $channel_group($bank) addInst $tie_cell
                        incr channel_cells
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^($pattern)$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set column_right_um [expr {double($column_right) / $dbu}]
set capture_bottom  [expr {double([[$bank_inst(capture) getBBox] yMin]) / $dbu}]

# The clock enters on the south edge below the centre of the logic region,
# where the tree's hub stands, so the trunk runs straight north to it. From
# the column's edge the trunk was 400 um longer, one repeater and about
# 0.17 ns of every insertion delay at the slow corner. The reset stands
# beside it.
set logic_centre [expr {($column_right_um + double([$core_box xMax]) / $dbu) / 2}]
set clock_x [expr {round($logic_centre / $site_width) * $site_width}]
place_pin -pin_name clk   -layer Metal2 -location [list $clock_x 0] -pin_size {0.20 0.80} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$clock_x + 4 * $site_width}] 0] -pin_size {0.20 0.80} -force_to_die_boundary

# The sample stream comes in on the west edge on Metal5 over the capture
# bank, below its supply straps, and runs straight east over the column to
# the front end at the south channel's mouth.
set pin_y [expr {ceil(($capture_bottom + 12.0) / 0.42) * 0.42}]
foreach name [ports_matching {s_axis_tvalid|s_axis_tdata\[\d+\]}] {
    place_pin -pin_name $name -layer Metal5 -location [list 0 $pin_y] -pin_size {0.80 0.20} -force_to_die_boundary
    set pin_y [expr {$pin_y + 0.84}]
}

# The other pins by edge, clear of the column
set edge_margin 20.0
set_io_pin_constraint -region bottom:[expr {$column_right_um + $edge_margin}]-[expr {$die_width - $edge_margin}] \
    -pin_names [ports_matching {irq|scan_\w+(\[\d+\])?|test_mode|bist_\w+(\[\d+\])?}]
set_io_pin_constraint -region top:[expr {$column_right_um + $edge_margin}]-[expr {$die_width - $edge_margin}] \
    -pin_names [ports_matching {pclk|presetn|apb_\w+(\[\d+\])?}]
set_io_pin_constraint -region right:$edge_margin-[expr {$die_height - $edge_margin}] \
    -pin_names [ports_matching {report_\w+(\[\d+\])?}]
place_pins -hor_layers Metal3 -ver_layers Metal2 \
    -exclude bottom:[expr {$clock_x - 10.0}]-[expr {$clock_x + 12.0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "%-24s %10d" "logic cells" $logic_cells]
puts $report [format "%-24s %10.2f um2" "standard cells" $stdcell_area]
puts $report [format "%-24s %10.2f um2" "macros" $macro_area]
puts $report [format "%-24s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.2f %%" "utilization" [expr {100 * ($stdcell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.2f um" "channel height" [expr {double($channel) / $dbu}]]
puts $report [format "%-24s %10.2f um" "back-to-back gap" [expr {double($back_gap) / $dbu}]]
puts $report [format "%-24s %10d" "cells fenced in channels" $channel_cells]
puts $report [format "%-24s %10.2f um" "clock pin x" $clock_x]
foreach bank $bank_order {
    set box [$bank_inst($bank) getBBox]
    puts $report [format "%-24s %10.2f %10.2f  %s" $bank \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$bank_inst($bank) getOrient]]
}
close $report
puts [exec cat $flow_dir/reports/floorplan.rpt]

save_stage 2_1_floorplan
