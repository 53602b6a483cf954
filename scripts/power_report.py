#!/usr/bin/env python3
"""Power of a layout by group and by unit, from sign-off's per-instance power table.

Reads the table that sign-off's power check writes (power/instances.tsv: instance, cell, internal,
switching, leakage and total power in watts) and the layout's netlist, and splits the total into the
groups of the release 2.0 plan: the SRAM macros (their Liberty power, and the fixed power that sign-off
adds for each), flip-flops behind a clock gate and on the free clock, clock gates, clock tree buffers,
the flow's repair buffers, its other buffers (slew, hold, port and spare cells), and the synthesized
logic. Flip-flops and clock gates are also split by unit. The macro figures are estimates: the macro's
view charges its clock pins only, and the added power is a fixed figure a macro.

The sum of the groups must equal sign-off's power_mw (report.json of the same run) within 0.01 mW, and
every instance of the table must be found in the netlist; otherwise the script fails.

    power_report.py --signoff build/signoff_full --netlist build/pnr/final.v \
        --limits signoff/pdsch_rx.limits.toml [--label NAME] [--json OUT.json] [--against OLD.json] \
        [--rst OUT.rst] [--max-without-macros MW]

With --max-without-macros the script also fails where the power of all but the macros exceeds the figure.
"""

import argparse
import collections
import json
import re
import sys
import tomllib

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
BUFFERS = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|bufbuf|bufinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FLOP = re.compile(r"__(s?e?df\w*|dlx\w*|dlr\w*)_\d+$")
# Buffers that the layout flow adds, by the names it gives them
REPAIR = re.compile(r"^rebuffer\d+$")
OTHER_FLOW = re.compile(r"^(load_slew|hold|max_cap|wire|input|output|split|eco_split_|eco_iso_|scan_out_buffer_)\d*")
SPARE = re.compile(r"^spare_")
PHYSICAL = re.compile(r"^(TAP_|FILLER_|ANTENNA_|PHY_)")


def fail(text):
    print(f"power_report: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {head}, not sign-off's per-instance columns")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields: {line.strip()}")
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{path}:{number} has no number in its total: {line.strip()}")
            rows.append((fields[0], fields[1], total))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cell, connections and the driver of each net, from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin.group(1)] = unescape(pin.group(2).strip())
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if net and (pin in OUTPUTS or (cell.startswith(MACRO) and pin.startswith("dout"))):
                drivers[net] = (name, pin)
    if not instances:
        fail(f"{path} holds no cell instances")
    return instances, drivers


def clock_source(instances, drivers, net, tree):
    """Follow a clock net back through buffers to a clock gate or a port; note the buffers passed."""
    seen = 0
    while True:
        seen += 1
        if seen > 200:
            fail(f"the clock net {net} loops")
        if net not in drivers:
            return ("port", net)
        name, pin = drivers[net]
        cell, connections = instances[name]
        if CLOCK_GATE.search(cell):
            return ("gate", name)
        if BUFFERS.search(cell) and "A" in connections:
            tree.add(name)
            net = connections["A"]
            continue
        return ("logic", name)


def unit_of(name):
    if name.startswith("g_lane["):
        return name.split(".")[0] + "." + name.split(".")[1]
    head = name.split(".")[0]
    return head if "." in name else "top level and spares"


def classify(rows, instances, drivers):
    tree = set()
    gated = {}
    for name, (cell, connections) in instances.items():
        if FLOP.search(cell) and not CLOCK_GATE.search(cell):
            clock = connections.get("CLK", connections.get("GATE_N", connections.get("GATE")))
            if clock is None:
                fail(f"flip-flop {name} ({cell}) has no clock pin in the netlist")
            kind, source = clock_source(instances, drivers, clock, tree)
            if kind == "logic":
                fail(f"the clock of {name} comes from {source}, which is neither a buffer, a gate nor a port")
            gated[name] = kind == "gate"
        elif CLOCK_GATE.search(cell) or cell.startswith(MACRO):
            clock = connections.get("CLK", connections.get("clk0"))
            if clock:
                clock_source(instances, drivers, clock, tree)
            if cell.startswith(MACRO) and connections.get("clk1"):
                clock_source(instances, drivers, connections["clk1"], tree)
    groups = collections.OrderedDict((key, [0, 0.0]) for key in (
        "macros", "flops_gated", "flops_free", "clock_gates", "clock_tree", "repair_buffers",
        "other_flow_cells", "logic", "physical"))
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    missing = []
    for name, cell, total in rows:
        if name not in instances and not PHYSICAL.match(name):
            missing.append(name)
            continue
        if cell.startswith(MACRO):
            key = "macros"
        elif name in gated:
            key = "flops_gated" if gated[name] else "flops_free"
            entry = units[unit_of(name)]
            index = 0 if gated[name] else 2
            entry[index] += 1
            entry[index + 1] += total
        elif CLOCK_GATE.search(cell):
            key = "clock_gates"
            entry = units[unit_of(name)]
            entry[4] += 1
            entry[5] += total
        elif name in tree:
            key = "clock_tree"
        elif REPAIR.match(name):
            key = "repair_buffers"
        elif OTHER_FLOW.match(name) or SPARE.match(name):
            key = "other_flow_cells"
        elif PHYSICAL.match(name):
            key = "physical"
        else:
            key = "logic"
        groups[key][0] += 1
        groups[key][1] += total
    if missing:
        fail(f"{len(missing)} instances of the table are not in the netlist (first {missing[0]})")
    return groups, units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the run")
    parser.add_argument("--netlist", required=True, help="the layout's netlist that the run read")
    parser.add_argument("--limits", required=True, help="the limits file, whose [power.macro_mw] sign-off adds a macro")
    parser.add_argument("--max-without-macros", type=float, help="fail above this power of all but the macros (mW)")
    parser.add_argument("--label", default="", help="name of the run, for the tables")
    parser.add_argument("--json", help="write the groups here")
    parser.add_argument("--against", help="a JSON of an earlier run, for a before-and-after table")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    args = parser.parse_args()

    try:
        macro_mw = float(tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"][MACRO])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power.macro_mw] figure for {MACRO} in {args.limits} ({error})")
    rows = read_table(f"{args.signoff}/power/instances.tsv")
    try:
        figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
        power_mw = float(figures["power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power_mw in {args.signoff}/report.json ({error})")
    instances, drivers = read_netlist(args.netlist)
    groups, units = classify(rows, instances, drivers)

    macros = groups["macros"][0]
    added = macros * macro_mw
    table_mw = sum(value[1] for value in groups.values()) * 1e3
    if abs(table_mw + added - power_mw) > 0.01:
        fail(f"the table sums to {table_mw:.3f} mW and {added:.1f} mW are added for {macros} macros, "
             f"{table_mw + added:.3f} mW in all, but sign-off gives power_mw {power_mw:.3f}")
    result = collections.OrderedDict()
    result["label"] = args.label
    result["generated_by"] = "scripts/power_report.py from sign-off's power table and the layout's netlist"
    result["power_mw"] = power_mw
    result["macro_liberty_mw"] = groups["macros"][1] * 1e3
    result["macro_added_mw"] = added
    result["without_macros_mw"] = power_mw - groups["macros"][1] * 1e3 - added
    result["groups"] = {key: {"cells": value[0], "mw": value[1] * 1e3} for key, value in groups.items()}
    result["units"] = {unit: {"flops_gated": v[0], "flops_gated_mw": v[1] * 1e3, "flops_free": v[2],
                              "flops_free_mw": v[3] * 1e3, "clock_gates": v[4], "clock_gates_mw": v[5] * 1e3}
                       for unit, v in sorted(units.items())}
    for key in ("wire_length_um", "setup_slack_ns", "hold_slack_ns", "placed_cells", "cell_area_um2",
                "clock_power_mw"):
        if key in figures:
            result[key] = figures[key]

    names = [
        ("macros_liberty", "SRAM macros, Liberty (estimate)"),
        ("macros_added", "SRAM macros, fixed power added by sign-off (estimate)"),
        ("flops_gated", "Flip-flops behind a clock gate"),
        ("flops_free", "Flip-flops on the free clock"),
        ("clock_gates", "Clock gates"),
        ("clock_tree", "Clock tree buffers and inverters"),
        ("repair_buffers", "Repair buffers of the flow (rebuffer*)"),
        ("other_flow_cells", "Other cells of the flow (slew, hold, port, split, isolation, spare)"),
        ("logic", "Synthesized logic"),
        ("physical", "Taps, fill and diodes"),
    ]

    def figure(data, key):
        if key == "macros_liberty":
            return data["groups"]["macros"]["cells"], data["macro_liberty_mw"]
        if key == "macros_added":
            return data["groups"]["macros"]["cells"], data["macro_added_mw"]
        return data["groups"][key]["cells"], data["groups"][key]["mw"]

    before = json.load(open(args.against)) if args.against else None
    lines = []
    title = f"Power by group, {args.label}" if args.label else "Power by group"
    lines += [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    head = ["Group", "Cells", "mW"]
    if before:
        head = ["Group", f"Cells, {before['label']}", f"mW, {before['label']}", "Cells", "mW"]
    lines.append("   * - " + "\n     - ".join(head))
    for key, text in names:
        cells, mw = figure(result, key)
        row = [text, f"{cells:,}", f"{mw:.2f}"]
        if before:
            old_cells, old_mw = figure(before, key)
            row = [text, f"{old_cells:,}", f"{old_mw:.2f}", f"{cells:,}", f"{mw:.2f}"]
        lines.append("   * - " + "\n     - ".join(row))
    summary = [("All but the macros", "without_macros_mw"), ("Total (sign-off's power_mw)", "power_mw")]
    for text, key in summary:
        row = [text, "", f"{result[key]:.2f}"]
        if before:
            row = [text, "", f"{before[key]:.2f}", "", f"{result[key]:.2f}"]
        lines.append("   * - " + "\n     - ".join(row))
    lines += ["", "Flip-flops and clock gates by unit", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Unit\n     - Gated flops\n     - mW\n     - Free flops\n     - mW\n     - Clock gates\n     - mW"]
    for unit, v in result["units"].items():
        lines.append("   * - " + "\n     - ".join([unit, f"{v['flops_gated']:,}", f"{v['flops_gated_mw']:.2f}",
                                                   f"{v['flops_free']:,}", f"{v['flops_free_mw']:.2f}",
                                                   f"{v['clock_gates']}", f"{v['clock_gates_mw']:.3f}"]))
    lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.rst:
        open(args.rst, "w").write(text + "\n")
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)
        print(f"power_report: groups written to {args.json}")
    if args.max_without_macros is not None and result["without_macros_mw"] > args.max_without_macros:
        fail(f"all but the macros take {result['without_macros_mw']:.2f} mW, above {args.max_without_macros:.2f} mW")
    print(f"power_report: PASS, {len(rows)} instances in {len(groups)} groups sum to sign-off's "
          f"{power_mw:.3f} mW ({table_mw:.3f} mW in the table, {added:.1f} mW added for {macros} macros)")


if __name__ == "__main__":
    main()
