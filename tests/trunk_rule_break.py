#!/usr/bin/env python3
# Trunk rule broken on one trunk and one leaf net

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
