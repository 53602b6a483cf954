#!/usr/bin/env python3
# Global route overflow by region of the floorplan

import argparse
import re
import sys

EDGE = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                  r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def fail(text):
    print(f"overflow_regions: FAIL, {text}")
    sys.exit(1)


def read_floorplan(def_path, lef_path):
    """Die, notch corner and the macros' boxes, in microns."""
    try:
        text = open(def_path).read()
        lef = open(lef_path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not units or not die or not size:
        fail(f"no units or die area in {def_path}, or no size in {lef_path}")
    scale = float(units.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    macros = {}
    for lane, kind, half, x, y, orient in re.findall(
            r"^\s*- g_lane\\\[(\d)\\\]\.u_lane\.u_(est|acc)_(lo|hi)\.u_macro \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        x0, y0 = int(x) / scale, int(y) / scale
        macros[(int(lane), kind, half)] = (x0, y0, x0 + width, y0 + height)
    if len(macros) != 8:
        fail(f"found {len(macros)} of the 8 macros in {def_path}")
    die_box = [int(value) / scale for value in die.groups()]
    return die_box, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of a global route")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--trunks", help="file of trunk net names, one a line, to count on the congested edges")
    args = parser.parse_args()

    die, macros = read_floorplan(args.def_path, args.macro_lef)
    notch_x, notch_y = die[2] / 2, die[3] / 2
    accumulator_top = max(box[3] for key, box in macros.items() if key[1] == "acc")
    estimate_foot = min(box[1] for key, box in macros.items() if key[1] == "est")
    estimate_head = max(box[3] for key, box in macros.items() if key[1] == "est")
    channel = (macros[(0, "est", "lo")][2], estimate_foot, macros[(1, "est", "lo")][0], estimate_head)
    regions = [
        ("below the notch", (notch_x, accumulator_top, die[2], notch_y)),
        ("column channel", channel),
        ("middle", (die[0], accumulator_top, notch_x, estimate_foot)),
    ]
    print(f"overflow_regions: notch corner ({notch_x:.1f}, {notch_y:.1f}) um; regions:")
    for name, box in regions:
        print(f"  {name:<16} x {box[0]:7.1f} to {box[2]:7.1f}, y {box[1]:7.1f} to {box[3]:7.1f} um")

    trunks = set()
    if args.trunks:
        trunks = {line.split()[0] for line in open(args.trunks) if line.strip() and not line.startswith("#")}

    try:
        text = open(args.report).read()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")
    edges = list(EDGE.finditer(text))
    if text.count("violation type:") != len(edges):
        fail(f"read {len(edges)} of {text.count('violation type:')} congested edges in {args.report}")

    totals = {}
    for match in edges:
        direction = match.group(1)[0]
        x = (float(match.group(6)) + float(match.group(8))) / 2
        y = (float(match.group(7)) + float(match.group(9))) / 2
        region = "elsewhere"
        for name, box in regions:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                region = name
                break
        nets = {name.removeprefix("net:") for name in match.group(2).split()}
        entry = totals.setdefault((region, direction), [0, 0, 0])
        entry[0] += 1
        entry[1] += int(match.group(5))
        entry[2] += len(nets & trunks)

    print(f"overflow_regions: {args.report}: {len(edges)} congested gcell edges, {sum(value[1] for value in totals.values())} tracks over")
    print(f"  {'region':<16} {'dir':<4} {'edges':>6} {'tracks':>7}" + (f" {'trunks':>7}" if trunks else ""))
    for name in [region[0] for region in regions] + ["elsewhere"]:
        for direction in "HV":
            if (name, direction) in totals:
                edges_over, tracks, trunk_count = totals[(name, direction)]
                print(f"  {name:<16} {direction:<4} {edges_over:>6} {tracks:>7}" + (f" {trunk_count:>7}" if trunks else ""))


if __name__ == "__main__":
    main()
