# ============================================================================
# clock_tree_picture.py  Clock tree by level over the floorplan
# ============================================================================
"""Usage: openroad -python -exit scripts/clock_tree_picture.py DATABASE.odb OUT.png [PORT]"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture, fail, load_block, trace_clock

TOOL = "clock_tree_picture"
LEGEND_WIDTH_UM = 560.0

# Dark blue at the port to dark red at the leaves, all readable on white
SCALE = [(0.0, "#08306b"), (0.2, "#2171b5"), (0.4, "#17a589"), (0.55, "#4daf4a"),
         (0.7, "#e6a800"), (0.85, "#e6550d"), (1.0, "#a50f15")]


def level_colour(level, deepest):
    position = level / max(deepest, 1)
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if position <= high:
            weight = (position - low) / (high - low)
            channels = [round(int(low_colour[i:i + 2], 16) * (1 - weight) + int(high_colour[i:i + 2], 16) * weight)
                        for i in (1, 3, 5)]
            return "#" + "".join(f"{channel:02x}" for channel in channels)
    return SCALE[-1][1]


def darker(colour):
    return "#" + "".join(f"{int(int(colour[i:i + 2], 16) * 0.6):02x}" for i in (1, 3, 5))


def centre(instance):
    box = instance.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


def main():
    if len(sys.argv) not in (3, 4):
        fail(TOOL, "give DATABASE.odb, OUT.png and optionally the clock port")
    database_path, png_path = sys.argv[1:3]
    port_name = sys.argv[3] if len(sys.argv) == 4 else "clk"
    block = load_block(TOOL, database_path)
    tree = trace_clock(TOOL, block, port_name)

    # A tree is built once it has buffers, since the gates are in the netlist
    buffers = [entry for entry in tree.cells.values() if not entry[3]]
    if not buffers:
        fail(TOOL, f"{database_path}: no clock buffer below port {port_name}, the clock tree is not built")
    if not tree.sinks:
        fail(TOOL, f"{database_path}: port {port_name} reaches no sink")

    # Level counts
    cells_at = collections.Counter(level for instance, level, driver, gate in tree.cells.values() if not gate)
    gates_at = collections.Counter(level for instance, level, driver, gate in tree.cells.values() if gate)
    loads_at = collections.Counter(level for instance, level, driver in tree.loads)
    sinks_at = collections.Counter(level for iterm, level, driver in tree.sinks)
    macro_sinks = [(iterm, level) for iterm, level, driver in tree.sinks if iterm.getInst().getMaster().isBlock()]
    deepest = max(list(cells_at) + list(gates_at) + list(sinks_at))

    print(f"{TOOL}: port {port_name} of {os.path.basename(database_path)}")
    print("level is the number of clock cells between the port and the cell or sink")
    print(f"{'level':>5} {'buffers':>8} {'gates':>6} {'loads':>6} {'sinks':>6}")
    for level in range(deepest + 1):
        print(f"{level:5d} {cells_at[level]:8d} {gates_at[level]:6d} {loads_at[level]:6d} {sinks_at[level]:6d}")
    print(f"{'total':>5} {sum(cells_at.values()):8d} {sum(gates_at.values()):6d} "
          f"{sum(loads_at.values()):6d} {sum(sinks_at.values()):6d}")
    print("macro clock pins: " + ", ".join(
        f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} {level}" for iterm, level in macro_sinks))
    pins = collections.Counter(iterm.getMTerm().getName() for iterm, level, driver in tree.sinks)
    print("sink pins: " + ", ".join(f"{name} {count}" for name, count in pins.most_common()))
    print(f"dummy loads (not drawn): {len(tree.loads)}, antenna diodes on the tree: {tree.diodes}")

    # Layers, drawn in this order
    picture = Picture(block)
    if picture.outline() == 0:
        fail(TOOL, f"{database_path} holds no macro")
    colours = [level_colour(level, deepest) for level in range(deepest + 1)]
    lines = {level: picture.layer(colours[level]) for level in reversed(range(deepest + 1))}
    dots = {level: picture.layer(colours[level]) for level in range(deepest + 1)}
    markers = {level: picture.layer(colours[level], darker(colours[level])) for level in reversed(range(deepest + 1))}
    gate_markers = {level: picture.layer(colours[level], "#000000", 2) for level in range(deepest + 1)}
    port_layer = picture.layer("#000000")

    port_box = tree.port.getBBox()
    port_point = ((port_box.xMin() + port_box.xMax()) / 2, (port_box.yMin() + port_box.yMax()) / 2)
    # Trunk lines are drawn wider than the leaves
    for instance, level, driver, gate in tree.cells.values():
        start = centre(driver) if driver is not None else port_point
        width = picture.um(max(2.5, 9.0 - 0.6 * level))
        picture.line(lines[level], [start, centre(instance)], width)

    dot = picture.um(3.5)
    for iterm, level, driver in tree.sinks:
        x, y = pin_point(iterm)
        picture.box(dots[level], x - dot, y - dot, x + dot, y + dot)

    square = picture.um(6)
    diamond = picture.um(22)
    for instance, level, driver, gate in tree.cells.values():
        x, y = centre(instance)
        if gate:
            picture.polygon(gate_markers[level], [(x - diamond, y), (x, y + diamond), (x + diamond, y), (x, y - diamond)])
        else:
            picture.box(markers[level], x - square, y - square, x + square, y + square)

    x, y = port_point
    tip = picture.um(30)
    picture.polygon(port_layer, [(x, y), (x - tip, y - tip), (x + tip, y - tip)] if y <= picture.die.center().y
                    else [(x, y), (x - tip, y + tip), (x + tip, y + tip)])

    # Legend: level scale, marker keys, counts
    left, top = picture.legend_origin()
    text = 26
    picture.text(f"{port_name} tree, level", left, top - picture.um(30), text)
    step = picture.um(min(34.0, 700.0 / (deepest + 1)))
    y = top - picture.um(60)
    for level in range(deepest + 1):
        picture.box(dots[level], left, y - step, left + picture.um(60), y)
        if level % 5 == 0 or level == deepest:
            picture.text(str(level), left + picture.um(80), y - step / 2, 22)
        y -= step

    y -= picture.um(40)
    key_x = left + picture.um(30)
    middle = deepest // 2
    picture.polygon(port_layer, [(key_x, y), (key_x - tip, y - tip), (key_x + tip, y - tip)])
    picture.text("clock port", left + picture.um(80), y - picture.um(28), text)
    y -= picture.um(60)
    picture.polygon(gate_markers[middle], [(key_x - diamond, y - diamond), (key_x, y), (key_x + diamond, y - diamond),
                                           (key_x, y - 2 * diamond)])
    picture.text(f"clock gate ({sum(gates_at.values())})", left + picture.um(80), y - picture.um(34), text)
    y -= picture.um(60)
    picture.box(markers[middle], key_x - square, y - picture.um(24) - square, key_x + square, y - picture.um(24) + square)
    picture.text(f"buffer ({sum(cells_at.values())})", left + picture.um(80), y - picture.um(34), text)
    y -= picture.um(50)
    picture.box(dots[middle], key_x - dot, y - picture.um(24) - dot, key_x + dot, y - picture.um(24) + dot)
    picture.text(f"sink ({len(tree.sinks)})", left + picture.um(80), y - picture.um(34), text)
    y -= picture.um(60)
    picture.text(os.path.basename(database_path), left, y - picture.um(34), text)

    width, height = picture.save(png_path, LEGEND_WIDTH_UM)
    print(f"{TOOL}: {width} x {height} px, {png_path}")


if __name__ == "__main__":
    main()
