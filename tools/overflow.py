#!/usr/bin/env python3
"""Overflow of the last global route before detailed routing, from the layout tool's log of the stage.

The global-route stage (flow/global_route.tcl) prints 'global route: the last global route before detailed
routing' before its last route and 'global route: routed for detailed routing' after it. Between the two
lines laypnr reports any edge over its adjusted capacity as GRT-9010 ('N gcell edges exceed the adjusted
capacity by T tracks'), and the end of the route as LPN-0001 ('global_route: wall ...'). The stage's first,
full route must also have left its congestion table (GRT-0096), so that the log is known to be the stage's.

    overflow.py --log build/pnr/logs/8_global_route.log [--eco-log build/pnr/logs/10_eco.log]

Passes only where both lines, the route's end and the table are found and no GRT-9010 lies between the
lines. With --eco-log it also prints the overflow that the routed ECO's incremental routes report (GRT-9010,
or GRT-1276 for the routes it starts from), for the record; that figure is not judged.
"""

import argparse
import re
import sys

BEFORE = "global route: the last global route before detailed routing"
AFTER = "global route: routed for detailed routing"
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
IN_MEMORY = re.compile(r"\[WARNING GRT-1276\] The global routes already in memory overflow their gcell edges by (\d+) tracks")
ROUTED = re.compile(r"\[INFO LPN-0001\] global_route: wall")
TABLE = re.compile(r"\[INFO GRT-0096\] Final congestion report")


def fail(text):
    print(f"overflow: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--eco-log")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if not any(TABLE.search(line) for line in lines):
        fail(f"{args.log} holds no congestion table of the stage's full route (GRT-0096)")
    starts = [number for number, line in enumerate(lines) if line.strip() == BEFORE]
    ends = [number for number, line in enumerate(lines) if line.strip() == AFTER]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{args.log} does not mark the last route once ({len(starts)} starts, {len(ends)} ends)")
    section = lines[starts[0] + 1:ends[0]]
    if not any(ROUTED.search(line) for line in section):
        fail(f"{args.log} shows no end of the last route (LPN-0001 global_route) between its marks")
    edges = tracks = 0
    for line in section:
        match = OVER.search(line)
        if match:
            edges, tracks = int(match.group(1)), int(match.group(2))
        elif "GRT-9010" in line:
            fail(f"{args.log}: unparsed overflow line: {line.strip()}")

    if args.eco_log:
        try:
            eco = open(args.eco_log).read().splitlines()
        except OSError as error:
            fail(f"cannot read {args.eco_log}: {error}")
        figures = []
        for line in eco:
            match = OVER.search(line) or IN_MEMORY.search(line)
            if match:
                figures.append(match.group(match.lastindex))
        print(f"overflow: the routed ECO's incremental routes report {', '.join(figures) or 'no'} tracks over "
              f"(GRT-1276 for the routes in memory, GRT-9010 after each route), not judged")

    if tracks:
        fail(f"the last global route before detailed routing leaves {tracks} tracks of overflow on {edges} gcell edges")
    print("overflow: PASS, the last global route before detailed routing leaves no gcell edge over its adjusted capacity")


if __name__ == "__main__":
    main()
