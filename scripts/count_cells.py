#!/usr/bin/env python3
# Placed cell area and the flow's buffers

import argparse
import json
import re
import sys

# Cells that the layout flow adds, by the prefix of their names
FLOW_KINDS = [
    ("rebuffer", "timing"),
    ("split", "timing"),
    ("load_slew", "limits"),
    ("wire", "limits"),
    ("max_cap", "limits"),
    ("max_length", "limits"),
    ("fanout", "limits"),
    ("hold", "hold"),
    ("clkbuf_", "tree"),
    ("clkinv_", "tree"),
    ("clock_root", "tree"),
    ("eco_root_", "tree"),
    ("input", "port"),
    ("output", "port"),
    ("scan_out_buffer_", "port"),
    ("spare_", "spare"),
    ("eco_flush_", "eco"),
    ("ANTENNA", "antenna"),
    ("TAP_", "tap"),
    ("FILLER", "fill"),
]
COUNTED = ("timing", "limits")
UNPLACED_CLASSES = ("BLOCK", "SPACER", "WELLTAP")


def fail(text):
    print(f"count_cells: FAIL, {text}")
    sys.exit(1)


def read_lef(paths):
    """Size and class of every macro of the LEF files, as {name: (area, class)}."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(\s+\w+)?\s*;", match.group(2), re.M)
            if not size or not kind:
                fail(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            cell_class = (kind.group(2) or kind.group(1)).strip() if kind.group(1) == "CORE" else kind.group(1)
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), cell_class)
    if not masters:
        fail("the LEF files hold no macros")
    return masters


def read_netlist(path):
    """Instances of a flat netlist, or of a DEF's components, as [(master, name)]."""
    if path.endswith(".def"):
        return read_def(path)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(r"^module\s+\S+.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path} holds no module")
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", body.group(0), re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in ("module", "input", "output", "wire", "inout", "assign")]
    if not instances:
        fail(f"{path} holds no instances")
    return instances


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    instances = [(master, name.replace("\\", "")) for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)]
    if not instances:
        fail(f"{path} holds no components")
    return instances


def flow_kind(name):
    for prefix, kind in FLOW_KINDS:
        if name.startswith(prefix):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synthesized", action="append", required=True,
                        help="netlist of synthesis, whose cells are the design's own; once for each synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-area", type=float)
    parser.add_argument("--max-buffers", type=int)
    parser.add_argument("--json")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    print(f"count_cells: {len(masters)} cell types in the LEF files")

    # Count the synthesized cells
    own = set()
    for path in args.synthesized:
        synth_cells = 0
        synth_area = 0.0
        for master, name in read_netlist(path):
            if master not in masters:
                fail(f"{path}: {name} is a {master}, which no LEF file holds")
            own.add(name)
            area, cell_class = masters[master]
            if cell_class not in UNPLACED_CLASSES:
                synth_cells += 1
                synth_area += area
        print(f"count_cells: synthesis {path}: {synth_cells} cells of {synth_area:.0f} um2, macros left out")

    # Sort every cell of the final netlist by who made it
    counts = {}
    areas = {}
    unknown = []
    placed_cells = 0
    placed_area = 0.0
    for master, name in read_netlist(args.netlist):
        if master not in masters:
            fail(f"{args.netlist}: {name} is a {master}, which no LEF file holds")
        area, cell_class = masters[master]
        if name in own:
            kind = "synthesis"
        elif master.endswith("__conb_1"):
            kind = "tie"
        else:
            kind = flow_kind(name)
            if kind is None:
                unknown.append(f"{name} ({master})")
                continue
        if cell_class in UNPLACED_CLASSES:
            continue
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + area
        placed_cells += 1
        placed_area += area
    if unknown:
        fail(f"{len(unknown)} cells of {args.netlist} are neither synthesized nor named by a known step of the flow: {', '.join(unknown[:5])}")
    buffers = sum(counts.get(kind, 0) for kind in COUNTED)
    buffer_area = sum(areas.get(kind, 0.0) for kind in COUNTED)

    print(f"count_cells: {args.netlist}")
    print(f"  {'kind':<10} {'cells':>8} {'area um2':>11}")
    for kind in sorted(counts, key=lambda kind: -areas[kind]):
        print(f"  {kind:<10} {counts[kind]:>8} {areas[kind]:>11.0f}")
    print(f"  {'placed':<10} {placed_cells:>8} {placed_area:>11.0f}")
    print(f"count_cells: placed cell area {placed_area:.0f} um2 in {placed_cells} cells (fill, taps and macros left out)")
    print(f"count_cells: the flow's buffers for timing and limits {buffers} ({buffer_area:.0f} um2)")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"synthesized_cells": synth_cells, "synthesized_area_um2": round(synth_area, 3),
                       "placed_cells": placed_cells, "placed_area_um2": round(placed_area, 3),
                       "flow_buffers": buffers, "by_kind": {kind: {"cells": counts[kind], "area_um2": round(areas[kind], 3)} for kind in counts}},
                      handle, indent=1)

    problems = []
    if args.max_area is not None and placed_area > args.max_area:
        problems.append(f"placed cell area {placed_area:.0f} um2 exceeds {args.max_area:.0f} um2")
    if args.max_buffers is not None and buffers > args.max_buffers:
        problems.append(f"{buffers} buffers for timing and limits exceed {args.max_buffers}")
    if problems:
        fail(", ".join(problems))
    print("count_cells: PASS")


if __name__ == "__main__":
    main()
