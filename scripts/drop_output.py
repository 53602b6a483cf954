#!/usr/bin/env python3
# Drop output ports from a flat netlist

import re
import sys


def drop(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*%s\b" % re.escape(port), "", header)
        if count != 1:
            raise SystemExit("drop_output: port %s not found in the module header" % port)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("drop_output: no output declaration of %s" % port)
    return header + body


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_output.py IN OUT PORT...")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2], "w") as handle:
        handle.write(drop(text, sys.argv[3:]))
    print("drop_output: %s without %s" % (sys.argv[2], " ".join(sys.argv[3:])))


if __name__ == "__main__":
    main()
