# ============================================================================
# layout_picture.py  Placed cells by unit over the floorplan
# ============================================================================
"""Usage: openroad -python -exit scripts/layout_picture.py DATABASE.odb OUT.png"""

import collections
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

CLOCK_PORTS = ("clk", "pclk")
IMAGE_WIDTH = 900
LEGEND_WIDTH_UM = 560.0


def fail(tool, message):
    print(f"{tool}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def load_block(tool, path):
    if not os.path.isfile(path):
        fail(tool, f"{path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(tool, f"{path} holds no design")
    block = database.getChip().getBlock()
    if block is None or not block.getInsts():
        fail(tool, f"{path} holds no placed instances")
    return block


def bank_name(instance_name):
    match = re.match(r"u_bank_(\w+)\.u_sram$", instance_name)
    return match.group(1) if match else instance_name


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A cell on a clock net with a GCLK output is a clock gate, and one whose
# only signal input is on the net is a buffer or inverter. Any other pin on
# the net is a sink. Cells with an input but no connected output are the
# tree builder's dummy loads, and cells without outputs are antenna diodes.
class ClockTree:
    def __init__(self, port):
        self.port = port
        self.cells = {}
        self.sinks = []
        self.loads = []
        self.diodes = 0


def trace_clock(tool, block, port_name):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        fail(tool, f"clock port {port_name} is missing or unconnected")
    tree = ClockTree(port)
    frontier = [(port.getNet(), None)]
    level = 0
    while frontier:
        following = []
        for net, driver in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                instance = iterm.getInst()
                if instance.getName() in tree.cells:
                    fail(tool, f"clock net {net.getName()} loops back to {instance.getName()}")
                inputs = [term for term in instance.getITerms() if term.isInputSignal()]
                outputs = [term for term in instance.getITerms() if term.isOutputSignal()]
                gate = any(term.getMTerm().getName() == "GCLK" for term in outputs)
                if not outputs:
                    tree.diodes += 1
                elif not gate and len(inputs) > 1:
                    tree.sinks.append((iterm, level, driver))
                elif all(term.getNet() is None for term in outputs):
                    tree.loads.append((instance, level, driver))
                else:
                    tree.cells[instance.getName()] = (instance, level, driver, gate)
                    for term in outputs:
                        if term.getNet() is not None:
                            following.append((term.getNet(), instance))
        frontier = following
        level += 1
    return tree


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, block):
        self.block = block
        self.dbu = 1.0 / block.getDbUnitsPerMicron()
        self.layout = kdb.Layout()
        self.layout.dbu = self.dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_layer = self.layer("#000000")
        die = block.getDieArea()
        self.die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, width, hollow))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(kdb.Box(int(left), int(bottom), int(right), int(top)))

    def line(self, layer, points, width):
        path = kdb.Path([kdb.Point(int(x), int(y)) for x, y in points], int(width))
        self.top.shapes(layer).insert(path)

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(kdb.Polygon([kdb.Point(int(x), int(y)) for x, y in points]))

    def text(self, string, x, y, height_um, centre=False):
        generator = kdb.TextGenerator.default_generator()
        region = generator.text(string, self.dbu, height_um / 0.7)
        box = region.bbox()
        shift_x = x - (box.center().x if centre else box.left)
        shift_y = y - (box.center().y if centre else box.bottom)
        self.top.shapes(self.text_layer).insert(region.moved(int(shift_x), int(shift_y)))

    def um(self, value):
        return value / self.dbu

    def outline(self):
        frame = self.layer("#ffffff", "#404040", 2, hollow=True)
        macro = self.layer("#e8e8e8", "#303030", 2)
        self.top.shapes(frame).insert(self.die)
        macros = [instance for instance in self.block.getInsts() if instance.getMaster().isBlock()]
        for instance in macros:
            box = instance.getBBox()
            self.box(macro, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            self.text(bank_name(instance.getName()),
                      (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, 34, centre=True)
        return len(macros)

    def legend_origin(self):
        return self.die.right + self.um(60), self.die.top - self.um(40)

    def save(self, path, legend_width_um):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.select_cell(self.top.cell_index(), index)
        view.clear_layers()
        # Later layers are drawn over earlier ones, and labels go over all
        for layer, fill, frame, width, hollow in self.styles[1:] + self.styles[:1]:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        margin = self.um(40)
        target = kdb.DBox(self.die.left - margin, self.die.bottom - margin,
                          self.die.right + self.um(legend_width_um), self.die.top + margin)
        target = target * self.dbu
        height = round(IMAGE_WIDTH * target.height() / target.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 3, 0, target, False)
        if not os.path.isfile(path):
            fail("picture", f"{path} was not written")
        return IMAGE_WIDTH, height


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
UNITS = [
    ("engine",                r"u_engine$",        "#1f77b4"),
    ("butterfly lane",        r"u_engine\.g_lane\\?\[0", "#17becf"),
    ("second lane",           r"u_engine\.g_lane\\?\[1", "#0b4f6c"),
    ("front end",             r"u_front_end$",     "#2ca02c"),
    ("magnitude accumulate",  r"u_mag_accum$",     "#d62728"),
    ("peak",                  r"u_peak$",          "#ff7f0e"),
    ("sequencer",             r"u_sequencer$",     "#8c564b"),
    ("core registers",        r"u_core_regs$",     "#e377c2"),
    ("APB",                   r"u_apb$",           "#bcbd22"),
    ("BIST",                  r"u_bist$",          "#9467bd"),
    ("bank read registers",   r"u_bank_\w+$",      "#7f7f7f"),
]
CLOCK_COLOUR = "#303030"
OTHER_COLOUR = "#c7c7c7"


def unit_of(name):
    top = re.split(r"[./]", name, maxsplit=1)[0]
    lane = re.match(r"(u_engine\.g_lane\\?\[\d+)", name)
    key = lane.group(1) if lane else top
    for label, pattern, colour in UNITS:
        if re.match(pattern, key):
            return label
    return None


# Synthesis flattens the units, so only registers and named wires keep a
# hierarchical name. Every other cell takes the unit that most of its
# neighbours on low-fanout nets have, repeated outwards from the named cells.
def assign_units(block, clock_cells, fanout_limit=24):
    cells = [instance for instance in block.getInsts()
             if instance.getMaster().getType() == "CORE" and instance.isPlaced()]
    unit = {}
    prefixes = collections.Counter()
    for instance in cells:
        name = instance.getName()
        if name in clock_cells:
            continue
        label = unit_of(name)
        if label is None:
            for iterm in instance.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    label = unit_of(iterm.getNet().getName())
                    if label:
                        break
        if label is None and name.startswith("u_"):
            prefixes[re.split(r"[./]", name, maxsplit=1)[0]] += 1
        if label:
            unit[name] = label

    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        members = [iterm.getInst().getName() for iterm in net.getITerms()]
        if len(members) > fanout_limit or any(member in clock_cells for member in members):
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    open_cells = [instance.getName() for instance in cells
                  if instance.getName() not in unit and instance.getName() not in clock_cells]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return cells, unit, prefixes


def main():
    tool = "layout_picture"
    if len(sys.argv) != 3:
        fail(tool, "give DATABASE.odb and OUT.png")
    database_path, png_path = sys.argv[1:]
    block = load_block(tool, database_path)

    clock_cells = set()
    for port in CLOCK_PORTS:
        tree = trace_clock(tool, block, port)
        clock_cells.update(name for name, (instance, level, driver, gate) in tree.cells.items() if not gate)
        clock_cells.update(instance.getName() for instance, level, driver in tree.loads)

    cells, unit, prefixes = assign_units(block, clock_cells)
    if not cells:
        fail(tool, f"{database_path} holds no placed standard cell")
    picture = Picture(block)
    layers = {label: picture.layer(colour) for label, pattern, colour in UNITS}
    layers["clock tree"] = picture.layer(CLOCK_COLOUR)
    layers["other"] = picture.layer(OTHER_COLOUR)
    if picture.outline() == 0:
        fail(tool, f"{database_path} holds no macro")

    # Cells, then the legend
    counts = collections.Counter()
    for instance in cells:
        name = instance.getName()
        label = "clock tree" if name in clock_cells else unit.get(name, "other")
        counts[label] += 1
        box = instance.getBBox()
        picture.box(layers[label], box.xMin(), box.yMin(), box.xMax(), box.yMax())

    x, y = picture.legend_origin()
    step = picture.um(62)
    for label in [label for label, pattern, colour in UNITS] + ["clock tree", "other"]:
        if not counts[label]:
            continue
        picture.box(layers[label], x, y - picture.um(36), x + picture.um(36), y)
        picture.text(label, x + picture.um(52), y - picture.um(32), 26)
        y -= step
    picture.text(os.path.basename(database_path), x, y - picture.um(32), 26)

    width, height = picture.save(png_path, LEGEND_WIDTH_UM)
    print(f"{tool}: {len(cells)} cells, {width} x {height} px, {png_path}")
    for label, count in counts.most_common():
        print(f"  {label:<22} {count:7d}")
    if prefixes:
        print("  named but in no unit: " + ", ".join(f"{key} {count}" for key, count in prefixes.most_common()))


if __name__ == "__main__":
    main()
