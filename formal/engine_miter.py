#!/usr/bin/env python3
# ============================================================================
# engine_miter.py  Clock gate folding and miter top for the engine
# ============================================================================

import argparse
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLE_TYPE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def fail(message):
    sys.exit(f"error: {message}")


def load_module(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = [name for name, module in design["modules"].items()
               if not module.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, one flattened module expected")
    return design, modules[0]


# ----------------------------------------------------------------------------
# Clock gates to register enables
# ----------------------------------------------------------------------------
# Every register behind a gate takes the gate's enable, as the latch holds it
# at the rising edge, and the gate's own clock. The result is the same design
# at cycle level, with one clock and no latch.
def fold(source, target, name, cut_types):
    design, top = load_module(source)
    module = design["modules"][top]
    cells = module["cells"]

    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        gated, = connections["GCLK"]
        enable = next_bit
        next_bit += 1
        cells[cell_name + "_enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [enable]},
        }
        gates[gated] = (connections["CLK"][0], enable)
        del cells[cell_name]

    folded = 0
    for cell_name, cell in cells.items():
        connections = cell["connections"]
        uses = [port for port, bits in connections.items()
                if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits)]
        if not uses or cell["type"] in cut_types:
            continue
        if cell["type"] not in ENABLE_TYPE or uses != ["CLK"]:
            fail(f"{cell_name} ({cell['type']}) takes a gated clock on {', '.join(uses)}")
        clock, enable = gates[connections["CLK"][0]]
        cell["type"] = ENABLE_TYPE[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        connections["CLK"] = [clock]
        connections["EN"] = [enable]
        folded += 1

    # A cut module's inputs become outputs, which the miter compares, and its
    # outputs become inputs that both copies share. While the inputs agree,
    # both copies of the module hold the same state, so sharing is exact. A
    # gated clock input is compared as its enable.
    found = set()
    for cell_name, cell in list(cells.items()):
        if cell["type"] not in cut_types:
            continue
        found.add(cell["type"])
        label = "cut_" + re.sub(r"\W+", "_", cell_name).strip("_")
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            if direction == "input":
                bits = [gates[bit][1] if bit in gates else bit for bit in bits]
            elif direction != "output":
                fail(f"{cell_name} port {port} is {direction}")
            module["ports"][f"{label}_{port}"] = {
                "direction": "output" if direction == "input" else "input", "bits": bits}
        del cells[cell_name]
    missing = set(cut_types) - found
    if missing:
        fail(f"no instance of {', '.join(sorted(missing))} to cut")

    for port_name, port in module["ports"].items():
        if any(bit in gates for bit in port["bits"]):
            fail(f"port {port_name} carries a gated clock")
    if gates and not folded:
        fail("clock gates found, but no register behind them")

    design["modules"] = {name: module}
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"{name}: {len(gates)} clock gate folded into {folded} registers, "
          f"{len(found)} modules cut")


# ----------------------------------------------------------------------------
# Miter top
# ----------------------------------------------------------------------------
# Inputs are shared, held inputs are tied, and every output is compared in
# every cycle.
def miter(gold_json, target, holds):
    design, top = load_module(gold_json)
    ports = design["modules"][top]["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    for name in holds:
        if name not in inputs:
            fail(f"held input {name} is not an input of {top}")
    if not outputs:
        fail(f"{top} has no output to compare")

    def width(name):
        return len(ports[name]["bits"])

    lines = ["module miter ("]
    lines += [f"  input  wire [{width(name) - 1}:0] {name}," for name in inputs if name not in holds]
    lines += ["  output wire trigger", ");", ""]
    lines += [f"  wire [{width(name) - 1}:0] {name} = {width(name)}'d{value};" for name, value in holds.items()]
    lines.append("")

    for side in ("gold", "gate"):
        lines += [f"  wire [{width(name) - 1}:0] {side}_{name};" for name in outputs]
        connections = [f".{name}({name})" for name in inputs]
        connections += [f".{name}({side}_{name})" for name in outputs]
        lines += [f"  {side} u_{side} ({', '.join(connections)});", ""]

    compare = " |\n    ".join(f"(gold_{name} != gate_{name})" for name in outputs)
    lines += [f"  assign trigger =\n    {compare};", "", "endmodule"]

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"miter: {len(inputs) - len(holds)} inputs shared, {len(holds)} held, "
          f"{len(outputs)} outputs compared")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fold_command = commands.add_parser("fold")
    fold_command.add_argument("source")
    fold_command.add_argument("target")
    fold_command.add_argument("name")
    fold_command.add_argument("--cut", default="")
    miter_command = commands.add_parser("miter")
    miter_command.add_argument("gold_json")
    miter_command.add_argument("target")
    miter_command.add_argument("--hold", action="append", default=[])
    arguments = parser.parse_args()

    if arguments.command == "fold":
        fold(arguments.source, arguments.target, arguments.name,
             [name for name in arguments.cut.split(",") if name])
    else:
        holds = {}
        for item in arguments.hold:
            name, _, value = item.partition("=")
            if not value.isdigit():
                fail(f"--hold {item} is not NAME=NUMBER")
            holds[name] = int(value)
        miter(arguments.gold_json, arguments.target, holds)


if __name__ == "__main__":
    main()
