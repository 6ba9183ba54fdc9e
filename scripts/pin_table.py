#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin table of the integration notes
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

START = ".. pin table, written by scripts/pin_table.py from the abstract and the functional constraints"
END = ".. end of pin table"


def read_abstract(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        sys.exit(f"error: {path} has no SIZE")
    width, height = (float(value) for value in size.groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
        if y1 == height:
            edge, position = "north", (x0 + x1) / 2
        elif y0 == 0:
            edge, position = "south", (x0 + x1) / 2
        elif x0 == 0:
            edge, position = "west", (y0 + y1) / 2
        elif x1 == width:
            edge, position = "east", (y0 + y1) / 2
        else:
            sys.exit(f"error: pin {name} is not on an edge")
        pins[name] = {"direction": direction, "edge": edge, "layer": layer, "position": position}
    return pins


def read_budgets(path):
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -max .*\[get_ports \{(\S+)\}\]$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            kind, value, clock, port = match.groups()
            budgets[port] = (clock, float(value))
    return budgets


def group(pins, budgets, clocks):
    rows = {}
    for name, pin in pins.items():
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        if name in clocks:
            clock, budget = name, f"period {clocks[name]:.2f}"
        elif name in budgets:
            clock, value = budgets[name]
            budget = f"{value:.2f}"
        else:
            clock, budget = "none", "asynchronous"
        key = (base, pin["direction"], pin["edge"], pin["layer"], clock, budget)
        rows.setdefault(key, []).append((bit, pin["position"]))
    table = []
    for (base, direction, edge, layer, clock, budget), members in rows.items():
        bits = sorted(bit for bit, _ in members if bit is not None)
        if bits:
            spans = []
            start = previous = bits[0]
            for bit in bits[1:] + [None]:
                if bit is not None and bit == previous + 1:
                    previous = bit
                    continue
                spans.append(f"{previous}:{start}" if previous != start else f"{start}")
                if bit is not None:
                    start = previous = bit
            label = f"{base}[{','.join(reversed(spans))}]"
        else:
            label = base
        positions = [position for _, position in members]
        low, high = min(positions), max(positions)
        span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        order = {"west": 0, "north": 1, "east": 2, "south": 3}[edge]
        table.append((order, low, label, {"input": "in", "output": "out"}[direction], edge, layer, span, clock, budget))
    table.sort()
    return [row[2:] for row in table]


def render(rows):
    header = ("pin", "dir", "edge", "layer", "position (um)", "clock", "budget (ns)")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    def line(cells):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + " |"
    lines = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        lines += [line(row), rule]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", default="handoff/rishi_acq.lef")
    parser.add_argument("--sdc", default="handoff/rishi_acq_func.sdc")
    parser.add_argument("--doc", default="doc/integration.rst", help="document whose pin table is replaced")
    options = parser.parse_args()

    pins = read_abstract(options.abstract)
    sdc = Path(options.sdc).read_text()
    clocks = {port: float(period) for period, port in
              re.findall(r"^create_clock -name \w+ -period (\S+) \[get_ports \{(\w+)\}\]$", sdc, re.M)}
    table = render(group(pins, read_budgets(options.sdc), clocks))

    document = Path(options.doc)
    text = document.read_text()
    start, end = text.find(START), text.find(END)
    if start < 0 or end < start:
        sys.exit(f"error: {document} has no pin table markers")
    text = text[:start] + START + "\n\n" + table + "\n\n" + text[end:]
    document.write_text(text)
    print(f"{document}: {len(table.splitlines()) // 2 - 1} rows for {len(pins)} signal pins")


if __name__ == "__main__":
    main()
