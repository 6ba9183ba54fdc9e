#!/usr/bin/env python3
# ============================================================================
# view_check.py  Hand-off views against the routed block
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = os.environ.get("DESIGN", "rishi_acq")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SESSION_SECONDS = 1200


class CheckError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text()


def expand(name, high, low):
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# ----------------------------------------------------------------------------
# Ports of each view
# ----------------------------------------------------------------------------
def liberty_ports(path):
    text = read(path)
    cell = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % DESIGN, text)
    if not cell:
        raise CheckError(f"{path} has no cell {DESIGN}")
    ports = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[cell.end():]):
        ports[match.group(1)] = match.group(2)
    if not ports:
        raise CheckError(f"{path} has no pins")
    return ports


def lef_ports(path):
    ports = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", read(path), re.S | re.M):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not direction or "PORT" not in body:
            raise CheckError(f"{path}: pin {name} has no direction or no port")
        ports[name] = direction.group(1).lower()
    if not ports:
        raise CheckError(f"{path} has no signal pins")
    return ports


def netlist_ports(path):
    text = read(path)
    module = re.search(r"\nmodule %s\s*\((.*?)\);(.*?)\nendmodule" % DESIGN, "\n" + text, re.S)
    if not module:
        raise CheckError(f"{path} has no module {DESIGN}")
    ports = {}
    for direction, bus, names in re.findall(r"\n\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2)):
        for name in (name.strip() for name in names.split(",")):
            if bus:
                high, low = (int(value) for value in bus[1:-1].split(":"))
                for bit in expand(name, high, low):
                    ports[bit] = direction
            else:
                ports[name] = direction
    return ports


def compare_ports(views):
    names = list(views)
    reference = views[names[0]]
    problems = []
    for name in names[1:]:
        other = views[name]
        missing = sorted(set(reference) - set(other))
        extra = sorted(set(other) - set(reference))
        turned = sorted(port for port in set(reference) & set(other) if reference[port] != other[port])
        for label, ports in (("lacks", missing), ("adds", extra), ("turns", turned)):
            if ports:
                problems.append(f"{name} {label} {len(ports)} ports of {names[0]}: {' '.join(ports[:6])}")
    return problems


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
def write_wrapper(liberty, path, top):
    ports = liberty_ports(liberty)
    buses = {}
    singles = []
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), (direction, []))[1].append(int(match.group(2)))
        else:
            singles.append((name, direction))
    lines = [f"// {path.name}  Wrapper of the {DESIGN} view, written by scripts/view_check.py",
             f"module {top} ({', '.join(sorted(buses) + [name for name, _ in singles])});"]
    for name, (direction, bits) in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            raise CheckError(f"{liberty}: bus {name} has bits {sorted(bits)}")
        lines.append(f"  {direction} [{max(bits)}:0] {name};")
    for name, direction in singles:
        lines.append(f"  {direction} {name};")
    connections = [f".{name}({name})" for name in sorted(buses) + [name for name, _ in singles]]
    lines.append(f"  {DESIGN} u_block ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(side, corner, results, log, extra):
    environment = dict(os.environ, VIEW_CHECK_SIDE=side, VIEW_CORNER=corner,
                       VIEW_CHECK_RESULTS=str(results), **extra)
    results.unlink(missing_ok=True)
    # The view side links a netlist with no layout, which only OpenSTA alone does.
    tool = "openroad" if side == "block" else "sta"
    command = [tool, "-no_init", "-no_splash", "-threads", environment.get("NUM_CORES", "1"),
               "-exit", "scripts/view_check.tcl"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{side} session at {corner} took over {SESSION_SECONDS} s, see {log}")
    if status != 0 or not results.is_file():
        tail = log.read_text().strip().splitlines()[-3:]
        raise CheckError(f"{side} session at {corner} failed ({status}), see {log}: {' | '.join(tail)}")
    return parse_results(results)


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def parse_results(path):
    slacks = {}
    for line in read(path).splitlines():
        fields = line.split()
        if not fields or fields[0] in ("reference", "references"):
            continue
        if fields[0] != "slack" or len(fields) != 4 or fields[2] not in CHECKS:
            raise CheckError(f"{path}: unread line '{line}'")
        slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
    if not slacks:
        raise CheckError(f"{path} holds no slack")
    return slacks


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="handoff", help="folder of the Liberty views and the abstract")
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", f"build/flow_{DESIGN}"))
    parser.add_argument("--out", default=None, help="folder for wrapper, logs and results")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    options = parser.parse_args()

    flow_dir = Path(options.flow_dir)
    views = Path(options.views)
    out = Path(options.out) if options.out else flow_dir / "view_check"
    out.mkdir(parents=True, exist_ok=True)
    os.environ["FLOW_DIR"] = str(flow_dir)
    report_lines = []

    def say(line=""):
        print(line)
        report_lines.append(line)

    failures = []
    try:
        say(f"views       {views}")
        say(f"block       {flow_dir / '6_final.odb'}, 6_final_CORNER.spef")
        say(f"tolerance   {options.tolerance_ps:.0f} ps")
        say()

        # Every view names the same ports, with the same directions
        ports = {"netlist": netlist_ports(flow_dir / "6_final.v"),
                 "abstract": lef_ports(views / f"{DESIGN}.lef")}
        for corner in CORNERS:
            ports[f"{corner} Liberty"] = liberty_ports(views / f"{DESIGN}_{corner}.lib")
        problems = compare_ports(ports)
        failures += problems
        say(f"ports       {len(ports['netlist'])} in the netlist; "
            + ("the same in the abstract and both Liberty views" if not problems else "; ".join(problems)))
        say()

        top = f"{DESIGN}_view"
        wrapper = out / f"{top}.v"
        write_wrapper(views / f"{DESIGN}_slow.lib", wrapper, top)

        tolerance = options.tolerance_ps / 1000.0
        say(f"{'corner':<7}{'interface':<15}{'check':<7}{'block ns':>10}{'view ns':>10}{'diff ps':>9}  result")
        for corner in CORNERS:
            block_results = out / f"block_{corner}.txt"
            block = run_session("block", corner, block_results, out / f"block_{corner}.log", {})
            view = run_session("view", corner, out / f"view_{corner}.txt", out / f"view_{corner}.log",
                               {"VIEW_LIBERTY": str(views / f"{DESIGN}_{corner}.lib"),
                                "VIEW_WRAPPER": str(wrapper), "VIEW_TOP": top,
                                "VIEW_REFERENCE": str(block_results)})
            if set(block) != set(view):
                raise CheckError(f"the sessions at {corner} report different interfaces")
            for (interface, check), block_slack in block.items():
                view_slack = view[(interface, check)]
                # Every interface has a budget, so a missing path is a failure too.
                if block_slack is None or view_slack is None:
                    result, difference = "FAIL, no path", ""
                    failures.append(f"{corner} {interface} {check}: no path in the "
                                    + ("block" if block_slack is None else "view"))
                else:
                    delta = view_slack - block_slack
                    difference = f"{delta * 1000:+.1f}"
                    result = "ok" if abs(delta) <= tolerance + 1e-9 else "FAIL"
                    if result == "FAIL":
                        failures.append(f"{corner} {interface} {check}: view {view_slack:.3f} ns, "
                                        f"block {block_slack:.3f} ns")
                say(f"{corner:<7}{interface:<15}{check:<7}{shown(block_slack):>10}{shown(view_slack):>10}"
                    f"{difference:>9}  {result}")
            reference = [line for line in read(block_results).splitlines() if line.startswith("reference")]
            for line in reference:
                fields = line.split()
                say(f"{corner:<7}reference {fields[1]:<5} late {float(fields[2]):.3f} ns, "
                    f"early {float(fields[3]):.3f} ns at {fields[4]}")
    except CheckError as error:
        failures.append(str(error))

    say()
    for failure in failures:
        say(f"FAIL  {failure}")
    say("view check: " + ("FAIL" if failures else "PASS"))
    (out / "view_check.rpt").write_text("\n".join(report_lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
