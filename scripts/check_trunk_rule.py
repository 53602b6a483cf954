#!/usr/bin/env python3
# Clock trunk rule check

import argparse
import re
import sys

REPEATER = re.compile(r"__(bufinv|clkinv|clkinvlp|inv|buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
GATE = re.compile(r"dlclkp_\d+$")
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


def fail(text):
    print(f"check_trunk_rule: FAIL, {text}")
    sys.exit(1)


def read_lef_layers(path):
    """Width and least spacing of each routing layer, in microns."""
    layers = {}
    name = None
    in_table = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            in_table = False
            continue
        if name is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
            continue
        if words[0] == "WIDTH" and not in_table and len(words) >= 2:
            layers.setdefault(name, {})["width"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH" and len(words) >= 3:
            layers.setdefault(name, {}).setdefault("spacing", float(words[2]))
        elif words[0] == "SPACING" and len(words) >= 2 and not in_table:
            layers.setdefault(name, {}).setdefault("spacing", float(words[1]))
    return layers


def read_def(path):
    """Components' masters, the nets of each port, and each net's connections and rule."""
    masters = {}
    ports = {}
    nets = {}
    rules = {}
    section = None
    units = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"check_trunk_rule: reading {path}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES"):
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES") and section is None:
                section = words[0]
                statement = []
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                masters[statement[1]] = statement[2]
            elif section == "PINS" and statement[0] == "-":
                if "NET" in statement:
                    ports[statement[1]] = statement[statement.index("NET") + 1]
            elif section == "NETS" and statement[0] == "-":
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                rule = None
                if "NONDEFAULTRULE" in statement:
                    rule = statement[statement.index("NONDEFAULTRULE") + 1]
                nets[name] = (pins, rule)
            elif section == "NONDEFAULTRULES" and statement[0] == "-":
                rule = {}
                for index, word in enumerate(statement):
                    if word == "LAYER":
                        layer = statement[index + 1]
                        values = {}
                        for key in ("WIDTH", "SPACING"):
                            if key in statement[index:index + 8]:
                                position = statement.index(key, index)
                                values[key.lower()] = int(statement[position + 1])
                        rule[layer] = values
                rules[statement[1]] = rule
            statement = []
    if units is None or not masters or not nets:
        fail(f"{path} has no units, components or nets")
    return units, masters, ports, nets, rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--exceptions", required=True, help="trunks named to keep the default rule, each with its reason")
    parser.add_argument("--roots-ruled", action="store_true", help="also fail where a named trunk is a root or lies above a clock gate")
    args = parser.parse_args()

    # Read the named trunks, each with a reason
    named = set()
    try:
        lines = open(args.exceptions).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.exceptions}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(maxsplit=1)
        if len(words) < 2:
            fail(f"{args.exceptions}: '{line}' gives no reason")
        named.add(words[0])

    units, masters, ports, nets, rules = read_def(args.def_path)
    layers = read_lef_layers(args.lef)
    problems = []

    # Check the rule itself: the kit's width and twice its spacing on every signal layer
    if args.rule not in rules:
        fail(f"{args.def_path} defines no rule {args.rule}")
    for layer in SIGNAL_LAYERS:
        kit = layers.get(layer)
        drawn = rules[args.rule].get(layer)
        if not kit or "width" not in kit or "spacing" not in kit:
            fail(f"the technology LEF gives no width and spacing for {layer}")
        if not drawn or "width" not in drawn or "spacing" not in drawn:
            problems.append(f"the rule gives {layer} no width and spacing")
            continue
        if drawn["width"] != round(kit["width"] * units) or drawn["spacing"] != round(2 * kit["spacing"] * units):
            problems.append(f"the rule gives {layer} width {drawn['width'] / units} um and spacing {drawn['spacing'] / units} um, "
                            f"not {kit['width']} and {2 * kit['spacing']} um")

    # Trace the clock trees from their ports
    by_pin = {}
    for name, (pins, rule) in nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = name
    queue = []
    for clock in args.clocks:
        if clock not in ports:
            fail(f"no port {clock} in {args.def_path}")
        queue.append(ports[clock])
    clock_nets = []
    trunks = set()
    seen = set()
    parent = {}
    gate_nets = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        clock_nets.append(name)
        for inst, pin in nets[name][0]:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                fail(f"net {name} reaches {inst}, which is no component")
            if REPEATER.search(master) and pin == "A":
                output = by_pin.get((inst, "X")) or by_pin.get((inst, "Y"))
            elif GATE.search(master) and pin == "CLK":
                output = by_pin.get((inst, "GCLK"))
                gate_nets.add(name)
            else:
                continue
            if output is None:
                fail(f"{inst} ({master}) on clock net {name} drives no net")
            trunks.add(name)
            parent.setdefault(output, name)
            queue.append(output)
    leaves = [name for name in clock_nets if name not in trunks]

    # Roots: each clock port's net and the nets behind it down a chain of single repeaters
    roots = set()
    for clock in args.clocks:
        name = ports[clock]
        while name is not None and name not in roots:
            roots.add(name)
            loads = [(inst, pin) for inst, pin in nets[name][0] if inst != "PIN"]
            if len(loads) != 1 or not REPEATER.search(masters[loads[0][0]]) or loads[0][1] != "A":
                break
            name = by_pin.get((loads[0][0], "X")) or by_pin.get((loads[0][0], "Y"))

    # Trunks above the clock gates: every net on the way from a root down to a gate's clock pin
    above_gates = set()
    for name in gate_nets:
        while name is not None and name not in above_gates:
            above_gates.add(name)
            name = parent.get(name)
    print(f"check_trunk_rule: {len(roots)} root nets, {len(gate_nets)} nets into clock gates, "
          f"{len(above_gates)} trunks above the clock gates")
    print(f"check_trunk_rule: {len(clock_nets)} clock nets, {len(trunks)} trunks, {len(leaves)} leaf nets")

    # Judge every net's rule
    for name in named - trunks:
        problems.append(f"{name} is named to keep the default rule but is no trunk")
    if not args.roots_ruled:
        roots = set()
        above_gates = set()
    for name in sorted(named & roots):
        problems.append(f"named trunk {name} is a root, which must have {args.rule}")
    for name in sorted((named & above_gates) - roots):
        problems.append(f"named trunk {name} lies above a clock gate, so it must have {args.rule}")
    ruled = 0
    for name, (pins, rule) in sorted(nets.items()):
        if name in trunks and name not in named:
            if rule != args.rule:
                problems.append(f"trunk {name} has {rule or 'the default rule'}, not {args.rule}")
            else:
                ruled += 1
        elif rule is not None:
            kind = "named trunk" if name in named else "leaf net" if name in seen else "net"
            problems.append(f"{kind} {name} has the rule {rule}")
    print(f"check_trunk_rule: {ruled} trunks have {args.rule}, {len(named & trunks)} named trunks keep the default rule")

    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} nets or layers break the trunk rule")
    print(f"check_trunk_rule: PASS, every trunk but the {len(named)} named has {args.rule} and no other net has it")


if __name__ == "__main__":
    main()
