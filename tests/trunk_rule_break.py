#!/usr/bin/env python3
# Trunk rule broken on one trunk and one leaf net

import argparse
import re
import sys


def name_root(args):
    """Take the rule off clk_core's port net and name that net as a trunk kept at the default rule."""
    with open(args.def_path) as source:
        lines = source.readlines()
    root = None
    for line in lines:
        match = re.match(r"\s*- clk_core \+ NET (\S+)", line)
        if match:
            root = match.group(1)
            break
    changed = False
    with open(args.out, "w") as target:
        for line in lines:
            if root and re.match(rf"\s*- {re.escape(root)} \(", line) and f" + NONDEFAULTRULE {args.rule}" in line:
                line = line.replace(f" + NONDEFAULTRULE {args.rule}", "")
                changed = True
            target.write(line)
    if root is None or not changed:
        print(f"trunk_rule_break: found no root net of clk_core with {args.rule}")
        sys.exit(1)
    with open(args.root_exceptions, "w") as handle:
        handle.write(f"{root} kept at the default rule to test the check\n")
    print(f"trunk_rule_break: root {root} lost {args.rule} and is named in {args.root_exceptions}, in {args.out}")
    print(root, file=open(args.out + ".nets", "w"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root-exceptions", help="name the root of clk_core in this exceptions file and take its rule off, instead")
    args = parser.parse_args()

    if args.root_exceptions:
        name_root(args)
        return

    # Take the rule off the first net that has it, and put it on the first net of a leaf buffer
    trunk = leaf = None
    with open(args.def_path) as source, open(args.out, "w") as target:
        for line in source:
            match = re.match(r"\s*- (\S+) \(", line)
            if match and trunk is None and f" + NONDEFAULTRULE {args.rule}" in line:
                line = line.replace(f" + NONDEFAULTRULE {args.rule}", "")
                trunk = match.group(1)
            elif match and leaf is None and match.group(1).startswith("clknet_leaf_") and "+ USE CLOCK" in line \
                    and "NONDEFAULTRULE" not in line:
                line = line.replace("+ USE CLOCK", f"+ USE CLOCK + NONDEFAULTRULE {args.rule}")
                leaf = match.group(1)
            target.write(line)
    if trunk is None or leaf is None:
        print(f"trunk_rule_break: found no {'net with the rule' if trunk is None else 'leaf net'} to change")
        sys.exit(1)
    print(f"trunk_rule_break: {trunk} lost {args.rule} and {leaf} got it, in {args.out}")
    print(f"{trunk} {leaf}", file=open(args.out + ".nets", "w"))


if __name__ == "__main__":
    main()
