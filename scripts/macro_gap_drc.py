#!/usr/bin/env python3
# ============================================================================
# macro_gap_drc.py  Back-to-back SRAM pair under the kit's DRC
# ============================================================================

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import re

import klayout.db as kdb

MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
JOINT_WINDOW_UM = 10.0


def build_pair(sram_gds, gap_um, out_gds):
    layout = kdb.Layout()
    layout.read(str(sram_gds))
    macro = layout.cell(MASTER)
    if macro is None:
        sys.exit(f"error: {MASTER} not in {sram_gds}")
    height = macro.bbox().height() * layout.dbu

    # Lower macro upright (back edge on top), upper one mirrored about x
    # (back edge at the bottom), so that the two back edges face each other
    # across the gap as in the macro column.
    top = layout.create_cell(f"pair_gap_{gap_um:g}".replace(".", "p"))
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DTrans.R0, 0.0, 0.0)))
    mirrored_y = 2.0 * height + gap_um
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DTrans.M0, 0.0, mirrored_y)))
    layout.write(str(out_gds))
    return top.name, height


def count_markers(run_dir, joint_low, joint_high):
    reports = sorted(Path(run_dir).glob("*_full.lyrdb")) or sorted(Path(run_dir).glob("*.lyrdb"))
    if not reports:
        sys.exit(f"error: no DRC report in {run_dir}")
    joint = {}
    inside = {}
    for report in reports:
        root = ElementTree.parse(report).getroot()
        for item in root.iter("item"):
            category = (item.findtext("category") or "?").strip("'")
            values = item.find("values")
            text = "".join(values.itertext()) if values is not None else ""
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if len(numbers) < 2:
                sys.exit(f"error: marker without coordinates in {report}: {text!r}")
            ys = numbers[1::2]
            near = max(ys) >= joint_low - JOINT_WINDOW_UM and min(ys) <= joint_high + JOINT_WINDOW_UM
            table = joint if near else inside
            table[category] = table.get(category, 0) + 1
    return reports, joint, inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gap", type=float, default=2.0, help="back-to-back gap in um")
    parser.add_argument("--out", default="build/flow_drc", help="run folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    args = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    sram_gds = pdk_root / "libs.ref/sg13g2_sram/gds" / f"{MASTER}.gds"
    run_drc = pdk_root / "libs.tech/klayout/tech/drc/run_drc.py"
    for needed in (sram_gds, run_drc):
        if not needed.is_file():
            sys.exit(f"error: missing {needed}")

    out_dir = Path(args.out) / f"gap_{args.gap:g}"
    out_dir.mkdir(parents=True, exist_ok=True)
    for old in out_dir.glob("*.lyrdb"):
        old.unlink()
    pair_gds = out_dir / "pair.gds"
    topcell, height = build_pair(sram_gds, args.gap, pair_gds)

    # Density rules judge a whole die and say nothing about the joint.
    command = [sys.executable, str(run_drc), f"--path={pair_gds}", f"--topcell={topcell}",
               f"--run_dir={out_dir}", f"--mp={args.threads}", "--no_density"]
    print(" ".join(command), flush=True)
    result = subprocess.run(command)
    if result.returncode not in (0, 1):
        sys.exit(f"error: run_drc.py ended with status {result.returncode}")

    # Markers within the window around the gap belong to the joint. The
    # others lie deep inside a macro and are the same for a single copy.
    reports, joint, inside = count_markers(out_dir, height, height + args.gap)
    for label, table in (("joint", joint), ("inside a macro", inside)):
        for category in sorted(table):
            print(f"{table[category]:8d}  {category} ({label})")
    joint_total = sum(joint.values())
    print(f"macro gap {args.gap:g} um: {joint_total} DRC markers at the joint, "
          f"{sum(inside.values())} inside the macros ({', '.join(r.name for r in reports)})")
    return 0 if joint_total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
