# ============================================================================
# regions.tcl  Channel regions and router markers around a repair
# ============================================================================

# The legalizer keeps every cell that is not a group member out of a region,
# exclusive or inclusive (118 diodes failed, DPL-0036, run P10). Stages that
# add cells beside the bank pins therefore remove the regions first and make
# them again afterwards, with their members and every cell that then stands
# inside them.
proc lift_regions {} {
    set ::lifted {}
    foreach region [$::block getRegions] {
        set group   [lindex [$region getGroups] 0]
        set members [lmap inst [$group getInsts] {$inst getName}]
        set boxes   [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        lappend ::lifted [list [$region getName] [$region getRegionType] [$group getName] $boxes $members]
        foreach name $members {
            $group removeInst [$::block findInst $name]
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

# Cells that repair put over a macro or in the gap between two pairs move
# just east of the column, because the legalizer searches only some 240 um
# sideways. Cells in a channel stay.
proc clear_column {} {
    set dbu [$::block getDbUnitsPerMicron]
    set column_right 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
        }
    }
    set channels {}
    foreach entry $::lifted {
        lappend channels {*}[lindex $entry 3]
    }
    set moved 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $column_right} continue
        set inside 0
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
        if {!$inside} {
            $inst setLocation [expr {$column_right + 4 * $dbu}] [$box yMin]
            incr moved
        }
    }
    puts "cells moved out of the column: $moved"
}

proc restore_regions {} {
    set site [expr {round(0.48 * [$::block getDbUnitsPerMicron])}]
    foreach entry $::lifted {
        lassign $entry region_name type group_name boxes members
        set region [odb::dbRegion_create $::block $region_name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $group_name]
        foreach name $members {
            set inst [$::block findInst $name]
            if {$inst ne "NULL"} { $group addInst $inst }
        }

        # A new cell across the channel's east end moves just out of it
        foreach inst [$::block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
                if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1} {
                    $group addInst $inst
                } else {
                    $inst setLocation [expr {($x1 + $site - 1) / $site * $site}] [$cell yMin]
                }
            }
        }
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
# Markers that a route leaves are cleared by removing the wires of their
# signal nets and routing those again, at most twice. A short of a write
# mask to VDD beside a bank pin stayed through 64 passes (run P14).
proc count_markers {report} {
    if {![file exists $report]} { error "the router wrote no violation report ($report)" }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc clear_markers {report router_options} {
    set markers [count_markers $report]
    for {set round 0} {$markers && $round < 2} {incr round} {
        set file [open $report]
        set text [read $file]
        close $file
        set nets {}
        foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [$::block findNet [string map {\\ ""} $name]] }
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend nets [$net getName]
        }
        puts "router markers: $markers, nets routed again: [lsort -unique $nets]"
        if {![llength $nets]} break
        file delete -force $report
        detailed_route {*}$router_options
        set markers [count_markers $report]
    }
    return $markers
}
