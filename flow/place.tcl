# ============================================================================
# place.tcl  Global placement, repair and trial global route
# ============================================================================

source flow/setup.tcl
open_stage 2_3_pdn
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# Each read register stands in one of the two rows nearest its macro's pin
# edge, centred on its A_DOUT pin, so that nothing but a short stub lies
# before it. The pins are 11.2 um apart and the scan flop is 16.8 um wide, so
# neighbouring bits alternate between the two rows. Left to the placer, the
# registers drifted towards the channel mouths and repair put buffers on
# A_DOUT.
set site_width [expr {round(0.48 * $dbu)}]
set placed_registers 0
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set bank_box  [$bank getBBox]
    set pin_below [expr {[$bank getOrient] eq "R0"}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$bank_box xMin] || [$box xMin] >= [$bank_box xMax]} continue
        if {$pin_below && [$box yMax] <= [$bank_box yMin]} {
            lappend rows [list [expr {[$bank_box yMin] - [$box yMax]}] $row]
        } elseif {!$pin_below && [$box yMin] >= [$bank_box yMax]} {
            lappend rows [list [expr {[$box yMin] - [$bank_box yMax]}] $row]
        }
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] {lindex $entry 1}]
    if {[llength $rows] != 2} {
        error "no two rows beside the pins of [$bank getName]"
    }

    set bit 0
    foreach pin [$bank getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} continue
        set register ""
        foreach sink [[$pin getNet] getITerms] {
            if {[[$sink getMTerm] getName] eq "D"} { set register [$sink getInst] }
        }
        if {$register eq ""} {
            error "[$bank getName]/A_DOUT\[$bit\] drives no register"
        }
        set row    [lindex $rows [expr {$bit % 2}]]
        set origin [[$row getBBox] xMin]
        set width  [[$register getMaster] getWidth]
        set pin_x  [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
        set x      [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus FIRM
        incr placed_registers
    }
}
puts "read registers placed beside their pins: $placed_registers"
if {$placed_registers != 512} {
    error "expected 512 read registers, placed $placed_registers"
}

# ----------------------------------------------------------------------------
# Lane guides
# ----------------------------------------------------------------------------
# Each lane reads one bank of a pair and writes one of the other pair in
# every cycle. Left to the placer, the derivative's two lanes filled the
# north of the logic region, one in a strip 850 um long, and a product path
# ran 370 um out and back (-2.16 ns at the tree stage). For global placement
# only, each lane's cells stand in a square guide of their own east of the
# column, the two stacked about the point midway between the pair A and
# pair B channels. A cell belongs to the lane that its name gives, or that
# most of its neighbours on nets of up to 24 pins belong to.
proc lane_of {name} {
    if {[regexp {^u_engine\.g_lane\\?\[([0-9]+)} $name -> lane]} { return lane$lane }
    if {[regexp {^(u_[a-z_0-9]+)} $name -> unit]} { return $unit }
    return ""
}

set open_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set unit [lane_of [$inst getName]]
    foreach pin [$inst getITerms] {
        if {$unit ne ""} break
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set unit [lane_of [[$pin getNet] getName]] }
    }
    if {$unit ne ""} {
        set cell_unit([$inst getName]) $unit
    } else {
        lappend open_cells $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
    set members [lmap pin [$net getITerms] {[$pin getInst] getName}]
    foreach member $members { lappend neighbours($member) {*}$members }
}
while {[llength $open_cells]} {
    set found {}
    set still_open {}
    foreach inst $open_cells {
        array unset votes
        set name [$inst getName]
        if {[info exists neighbours($name)]} {
            foreach other $neighbours($name) {
                if {[info exists cell_unit($other)]} { incr votes($cell_unit($other)) }
            }
        }
        set best ""
        set most 0
        foreach {unit count} [array get votes] {
            if {$count > $most} { set best $unit; set most $count }
        }
        if {$best eq ""} { lappend still_open $inst } else { lappend found $name $best }
    }
    if {![llength $found]} break
    foreach {name unit} $found { set cell_unit($name) $unit }
    set open_cells $still_open
}

set lanes [lsort -unique [lsearch -all -inline -regexp [lmap {name unit} [array get cell_unit] {set unit}] {^lane}]]
if {[llength $lanes] > 1} {
    set lane_area [dict create]
    foreach {name unit} [array get cell_unit] {
        if {![string match lane* $unit]} continue
        set master [[$block findInst $name] getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set lane_area $unit [expr {([dict exists $lane_area $unit] ? [dict get $lane_area $unit] : 0.0) + $area}]
    }
    set column_edge 0
    set channel_ys {}
    foreach region [$block getRegions] {
        if {![string match channel_* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            set column_edge [expr {max($column_edge, [$box xMax])}]
            dict set channel_ys [$region getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set middle [expr {([dict get $channel_ys channel_data_a0] + [dict get $channel_ys channel_data_b0]) / 2.0}]
    set guide_x [expr {double($column_edge) / $dbu + 200.0}]
    set guide_y $middle
    foreach lane $lanes {
        set side [expr {sqrt([dict get $lane_area $lane] / 0.60)}]
        set y0 [expr {$lane eq "lane0" ? $middle : $middle - $side}]
        set region [odb::dbRegion_create $block guide_$lane]
        odb::dbBox_create $region [expr {round($guide_x * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($guide_x + $side) * $dbu)}] [expr {round(($y0 + $side) * $dbu)}]
        set group [odb::dbGroup_create $region guide_${lane}_cells]
        set members 0
        foreach {name unit} [array get cell_unit] {
            if {$unit eq $lane} { $group addInst [$block findInst $name]; incr members }
        }
        puts [format "lane guide %s: %d cells, %.0f um2, box %.1f %.1f side %.1f um" $lane $members \
                  [dict get $lane_area $lane] $guide_x $y0 $side]
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Placement stops at 15% overflow, which the legalizer takes up. Held to
# 10%, the last 60 iterations of run P47 kept the overflow near 0.11 while
# the wirelength doubled (2.68 to 5.37 million um), and setup read -10.5 ns.
# With the lane guides, the timing-driven mode's virtual repair stopped on
# a net between a guide and the rest (RSZ-2008, wire step options empty),
# so the derivative is placed by wirelength alone.
if {[llength [lsearch -all -glob [lmap region [$block getRegions] {$region getName}] guide_*]]} {
    global_placement -density 0.60 -overflow 0.15
} else {
    global_placement -timing_driven -density 0.60 -overflow 0.15
}

# The lane guides steer global placement only
foreach region [$block getRegions] {
    if {![string match guide_* [$region getName]]} continue
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# Only the read registers and the tie cells of the bank pins are fenced into
# their channels at the floorplan. Logic that global placement leaves in a
# channel moves out to its mouth, and every other cell left in the column
# (the sample stream's port buffers over the capture bank, or a repeater in a
# back-to-back gap, which has no rows) moves to the east side of the column.
# Repeaters that repair adds on the channel buses join the fenced cells.
set fences {}
foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend fences $box
        set fence_group($box) [lindex [$region getGroups] 0]
    }
}
if {[llength $fences] != 4} {
    error "expected four channel regions, found [llength $fences] fences"
}
set mouth [tcl::mathfunc::max {*}[lmap box $fences {$box xMax}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set column_right [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]
set core_box     [$block getCoreArea]

proc inside {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $box }
    }
    return ""
}

proc settle_column {} {
    global block fence_group fences mouth macro_boxes column_right core_box dbu
    set joined 0
    set moved  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set fence [inside $x $y $fences]
        if {$fence ne ""} {
            if {[regexp {^sg13g2_(buf|inv|dlygate|tie)} [[$inst getMaster] getName]]} {
                $fence_group($fence) addInst $inst
                incr joined
            } else {
                $inst setLocation [expr {$mouth + 2 * $dbu}] [$box yMin]
                incr moved
            }
        } elseif {$x < $column_right} {
            $inst setLocation [expr {$column_right + 4 * $dbu}] [$box yMin]
            incr moved
        }
    }
    puts "channel fence: $joined repeaters and ties joined, $moved cells moved out of the column"
}

# Timing-driven placement keeps the repeaters of its virtual repair, which
# left chains of a dozen sg13g2_buf_1 on the bank selects. They are removed
# and the nets repaired afresh. No clock tree exists yet, so removing every
# buffer is safe here.
remove_buffers

estimate_parasitics -placement
buffer_ports -inputs -outputs
settle_column
estimate_parasitics -placement
repair_design
settle_column

# BufferMove strung 37 sg13g2_buf_1 in a row on one lane path once the
# wire model carried the routed capacitance (run P12, -1.57 ns), as it did
# after the tree (run P9). Long wires are buffered by repair_design above.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone,split"
settle_column

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 3_place

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# Every endpoint constrained, no loop and no register without a clock. The
# flops' scan inputs are open, so unconstrained, until the chains are stitched.
set problems {}
foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects [lsearch -all -inline -not -glob [lrange $finding 1 end] */SCD]
    if {[llength $objects] || [llength $finding] == 1} {
        lappend problems "[lindex $finding 0] [lrange $objects 0 9]"
    }
}
if {[llength $problems]} {
    error "timing setup: [join $problems {; }]"
}

# Macros inside the core, on the manufacturing grid and clear of each other
set core_box   [$block getCoreArea]
set grid       [expr {round(0.005 * $dbu)}]
set macro_list {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macro_list {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macro_list $inst
}

# Every supply pin on a supply net, and each net in one piece
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $flow_dir/reports/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set stdcell_area 0.0
set macro_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set stdcell_area [expr {$stdcell_area + $area}]
    }
}
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]

set summary [open $flow_dir/reports/place.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS (fast)" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-24s %10.2f um2" "standard cells" $stdcell_area]
puts $summary [format "%-24s %10.2f %%" "utilization" [expr {100 * ($stdcell_area + $macro_area) / $core_area}]]
close $summary

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
# Metal2 under the cell pins gives up most of its capacity, the layers above
# keep 85%. Metal3 keeps as much as Metal5 because the channels' buses run on
# those two layers alone (with half of Metal3 cut, the trial overflowed 40k
# against 25k). Ten rounds of rip-up are enough to show where the overflow
# lies.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

file delete -force $flow_dir/reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $flow_dir/reports/congestion.rpt
save_stage 3_groute

# Overflow by area: over the macros, in the channels and in the logic region
set overflow [dict create "over macros" 0 channels 0 "logic region" 0]
# The router writes the report only where overflow remains
set text ""
if {[file exists $flow_dir/reports/congestion.rpt]} {
    set file [open $flow_dir/reports/congestion.rpt]
    set text [read $file]
    close $file
}
foreach {-> amount x0 y0 x1 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set area "logic region"
    if {$x < $column_right} {
        set area channels
        foreach box $macro_boxes {
            if {$y >= [$box yMin] && $y <= [$box yMax]} { set area "over macros" }
        }
    }
    dict incr overflow $area $amount
}

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $flow_dir/reports/place_grt_timing.rpt
set summary [open $flow_dir/reports/place.rpt a]
dict for {area amount} $overflow {
    puts $summary [format "%-24s %10d" "GRT overflow, $area" $amount]
}
puts $summary [format "%-24s %10.3f ns" "setup WNS (slow, GRT)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS (slow, GRT)" [sta::total_negative_slack -max -corner slow]]
close $summary
puts [exec cat $flow_dir/reports/place.rpt]
