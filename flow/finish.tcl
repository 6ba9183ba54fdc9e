# ============================================================================
# finish.tcl  Fill, final database, netlist, DEF, GDS and LEF
# ============================================================================

source flow/setup.tcl
source flow/closure.tcl
add_typical_corner
open_stage 5_6_setup
typical_wire_rc
set ::clock_tree_built 1
set block [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Only the kit's fill cells. Its decap cells break Metal1 spacing (M1.b)
# beside wires that are already routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Netlist, DEF and constraints
# ----------------------------------------------------------------------------
# Fill, spacer and antenna cells stay out of the netlist, as in the kit's
# own flow, together with any cell that has neither a timing view nor a
# signal pin.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]
            || (![llength [get_lib_cells -quiet */[$master getName]]] && !$signal_pins)} {
            lappend physical_only [$master getName]
        }
    }
}

set fill_cells 0
set fill_area  0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill_cells
        set fill_area [expr {$fill_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

write_verilog -remove_cells $physical_only $flow_dir/6_final.v
write_def $flow_dir/6_final.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout resolves a .lyt's LEF paths from the DEF's folder. A LEF it cannot
# find costs the layout its vias with no more than a warning, so the paths
# are written relative to $flow_dir and the merged GDS is checked below.
set tech_lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
                   $platform_dir/lef/$sram_master.lef]
set layout_tech $flow_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt --output $layout_tech \
    --lef-files {*}$tech_lefs --reference-dir $flow_dir \
    --map-files $platform_dir/sg13g2.map >@ stdout 2>@ stderr

set kit_gds [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram_master.gds]
foreach file $kit_gds {
    if {![file exists $file]} { error "kit layout $file is missing" }
}

# The SRAM library carries empty placeholder cells of its bit cell kit.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete -force $flow_dir/6_final.gds
exec klayout -zz -rd design_name=$design -rd in_def=$flow_dir/6_final.def \
    -rd in_files=[join $kit_gds " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$flow_dir/6_final.gds -rd tech_file=$layout_tech \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Every via that the DEF uses must come out as a cell with cuts, and every
# port as a pin shape on its drawn metal (the kit's Pin rules) with a label
# on datatype 25 for LVS.
set gds_check {
import re, sys
import klayout.db as kdb

gds, def_file, design, *lefs = sys.argv[1:]
via_names = set()
for lef in lefs:
    with open(lef) as file:
        via_names |= set(re.findall(r"^\s*VIA\s+(\S+)", file.read(), re.M | re.I))
with open(def_file) as file:
    text = file.read()
via_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
if via_section:
    via_names |= set(re.findall(r"^\s*-\s+(\S+)", via_section.group(1), re.M))
used = set()
for section in re.findall(r"^(?:SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END (?:SPECIALNETS|NETS)", text, re.S | re.M):
    used |= via_names & set(re.findall(r"[\w\[\]$.]+", section))
port_layers = {}
pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", pins.group(1) if pins else "", re.S | re.M):
    for layer in re.findall(r"\+\s+LAYER\s+(\S+)", body):
        port_layers.setdefault(name.replace("\\", ""), set()).add(layer)

layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != [design]:
    problems.append(f"top cells {tops}, expected only {design}")

numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}
cut_numbers = [19, 29, 49, 66, 125, 133]
missing = []
for name in sorted(used):
    cell = layout.cell("VIA_" + name)
    cuts = 0
    if cell is not None:
        for number in cut_numbers:
            index = layout.find_layer(number, 0)
            if index is not None:
                cuts += cell.shapes(index).size()
    if cuts == 0:
        missing.append(name)
if missing:
    problems.append(f"{len(missing)} of {len(used)} vias have no cuts: {' '.join(missing[:8])}")

top = layout.cell(design)
labels = {}
for layer, number in numbers.items():
    pin_index = layout.find_layer(number, 2)
    drawn_index = layout.find_layer(number, 0)
    text_index = layout.find_layer(number, 25)
    if pin_index is not None:
        pin = kdb.Region(top.begin_shapes_rec(pin_index))
        drawn = kdb.Region(top.begin_shapes_rec(drawn_index)) if drawn_index is not None else kdb.Region()
        bare = pin - drawn
        if not bare.is_empty():
            problems.append(f"{layer} pin shapes not covered by drawn {layer}: {bare.count()}")
    if text_index is not None:
        for text in top.shapes(text_index).each():
            if text.is_text():
                labels.setdefault(text.text_string, set()).add(layer)
unlabelled = [name for name, layers in port_layers.items() if not layers & labels.get(name, set())]
if unlabelled:
    problems.append(f"{len(unlabelled)} of {len(port_layers)} ports have no label on datatype 25: {' '.join(unlabelled[:8])}")

print(f"GDS check: {len(used)} vias, {len(port_layers)} ports, {len(labels)} labels")
for problem in problems:
    print("GDS check: " + problem)
sys.exit(1 if problems else 0)
}
exec $::env(PYTHON_EXE) - $flow_dir/6_final.gds $flow_dir/6_final.def $design {*}$tech_lefs \
    << $gds_check >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $flow_dir/$design.lef

save_stage 6_final

# ----------------------------------------------------------------------------
# Timing of the final database
# ----------------------------------------------------------------------------
# Extracted from the saved database, as sign-off reads it, with fill
set spef $flow_dir/6_final_report.spef
extract_stage 6_final $spef
read_timing $spef
write_sdc -no_timestamp $flow_dir/6_final.sdc
report_corner_paths $flow_dir/reports/finish_timing.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $flow_dir/reports/finish.rpt w]
puts $summary [format "%-24s %10d" "fill cells" $fill_cells]
puts $summary [format "%-24s %10.2f um2" "fill area" $fill_area]
puts $summary [format "%-24s %10d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-24s %10d" "masters left out of .v" [llength $physical_only]]
puts $summary [format "%-24s %10.1f MB" "GDS" [expr {[file size $flow_dir/6_final.gds] / 1e6}]]
corner_figures $summary final
close $summary
puts [exec cat $flow_dir/reports/finish.rpt]
