#!/usr/bin/env python3
# Trunks that keep the default rule

import argparse
import collections
import re
import sys

EDGE = re.compile(r"srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the trial route's congestion report")
    parser.add_argument("--kept", required=True, help="trunks kept at the default rule so far, with reasons; extended")
    parser.add_argument("--round", type=int, required=True)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"trunk_cover: FAIL, cannot read {args.report}: {error}")
        sys.exit(1)
    kept = {}
    for line in open(args.kept):
        if line.strip() and not line.startswith("#"):
            kept[line.split()[0]] = line
    edges = []
    for match in EDGE.finditer(text):
        nets = {name.removeprefix("net:") for name in match.group(1).split()}
        edges.append({"nets": nets, "over": int(match.group(4)), "place": (float(match.group(5)), float(match.group(6)))})
    if text.count("violation type:") != len(edges):
        print(f"trunk_cover: FAIL, read {len(edges)} of {text.count('violation type:')} congested edges in {args.report}")
        sys.exit(1)
    print(f"trunk_cover: round {args.round}: {len(edges)} congested gcell edges, {sum(edge['over'] for edge in edges)} tracks over")

    # Take the trunk that crosses the most edges still over, and count two tracks freed on each of its edges,
    # since a trunk at twice the spacing takes about three tracks and at the default rule one
    chosen = {}
    remaining = [dict(edge) for edge in edges]
    while True:
        crossings = collections.Counter()
        for edge in remaining:
            if edge["over"] > 0:
                for name in edge["nets"] - kept.keys() - chosen.keys():
                    crossings[name] += 1
        if not crossings:
            break
        name = crossings.most_common(1)[0][0]
        crossed = [edge for edge in remaining if name in edge["nets"] and edge["over"] > 0]
        chosen[name] = (len(crossed), crossed[0]["place"])
        for edge in remaining:
            if name in edge["nets"]:
                edge["over"] -= 2
    with open(args.kept, "a") as handle:
        for name, (count, (x, y)) in sorted(chosen.items()):
            handle.write(f"{name} with the rule it crossed {count} congested gcell edges (the first at {x:.1f} {y:.1f} um) "
                         f"in the trial's route {args.round}\n")
    print(f"trunk_cover: round {args.round}: {len(chosen)} more trunks keep the default rule, {len(kept) + len(chosen)} in all")


if __name__ == "__main__":
    main()
