#!/usr/bin/env python3
# Broken scan chains for the flush check

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(),{}]*?)\s*\)")
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")


def read_cells(text):
    """Cell instances as (start, end, cell, name, pins) from the netlist text."""
    cells = []
    start = 0
    for match in re.finditer(r";", text):
        statement = text[start:match.start()]
        found = STATEMENT.match(statement)
        if found:
            pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
            cells.append((start, match.start(), found.group(1), found.group(2).strip(), pins))
        start = match.end()
    return cells


def trace_chains(cells, count):
    """The flops of each chain in shift order, following scan data through repeaters."""
    loads = {}
    for index, (_, _, cell, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((index, pin))

    def next_flop(net):
        found = []
        waiting = [net]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in loads.get(current, []):
                cell, pins = cells[index][2], cells[index][4]
                if pin == "SCD":
                    found.append(index)
                elif REPEATER.search(cell):
                    waiting.extend(net for name, net in pins.items() if name in ("X", "Y"))
        return found

    chains = []
    for chain in range(count):
        flops = []
        net = "scan_in[%d]" % chain
        while True:
            found = next_flop(net)
            if not found:
                break
            if len(found) > 1:
                sys.exit("scan break: the scan data of chain %d fans out to %d flops" % (chain, len(found)))
            flops.append(found[0])
            net = cells[found[0]][4]["Q"]
        print("scan break: chain %d has %d flops" % (chain, len(flops)))
        chains.append(flops)
    return chains


def place(chains, text):
    chain, position = (int(part) for part in text.split(":"))
    if chain >= len(chains) or position >= len(chains[chain]):
        sys.exit("scan break: no flop %s" % text)
    return chains[chain][position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:FLOP", help="exchange the scan data of two flops")
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="leave the scan data pin of a flop open")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = read_cells(text)
    chains = trace_chains(cells, arguments.chains)

    # Collect the pin edits by instance
    edits = {}
    if arguments.swap:
        first, second = (place(chains, entry) for entry in arguments.swap)
        edits[first] = cells[second][4]["SCD"]
        edits[second] = cells[first][4]["SCD"]
    if arguments.cut:
        edits[place(chains, arguments.cut)] = ""

    # Rewrite the scan data pin of each edited flop
    pieces = []
    last = 0
    for index in sorted(edits, key=lambda entry: cells[entry][0]):
        start, end, _, name, pins = cells[index]
        statement = text[start:end]
        replaced = re.sub(r"\.SCD\(\s*%s\s*\)" % re.escape(pins["SCD"]), lambda _: ".SCD(%s )" % edits[index], statement, count=1)
        if replaced == statement:
            sys.exit("scan break: cannot rewrite the scan data pin of %s" % name)
        print("scan break: %s takes scan data from %s instead of %s" % (name, edits[index] or "nothing", pins["SCD"]))
        pieces.append(text[last:start])
        pieces.append(replaced)
        last = end
    pieces.append(text[last:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print("scan break: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
