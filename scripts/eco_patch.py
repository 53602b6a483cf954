#!/usr/bin/env python3
# Functional patch of a netlist: copy the fan-in cones of changed registers from a resynthesized netlist

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "statetable")
CLOCK_PINS = ("CLK", "GATE", "clk0", "clk1")
CONTROL_PINS = ("CLK", "RESET_B", "SET_B")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco_patch: ERROR: {message}")
    sys.exit(1)


# Liberty: pin directions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(3))
                if direction:
                    base = pin.group(2).split("[")[0]
                    pins.setdefault(base, direction.group(1))
            state = any(re.search(r"\b%s\s*\(" % group, body) for group in SEQUENTIAL_GROUPS)
            gate = "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "state": state or gate, "gate": gate}
    return cells


# Structural Verilog as written by synthesis or by the layout tool: one module of cells
def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [token for token in tokenize_list(inner)]
    return [normal_name(expression)]


def tokenize_list(inner):
    pieces = split_outside_names(inner, ",")
    items = [normal_name(piece) for piece in pieces[:-1]]
    if pieces[-1].strip():
        items.append(normal_name(pieces[-1]))
    return items


# The pieces of Verilog text between separators that stand outside escaped names and comments; the last piece
# is what follows the last separator
def split_outside_names(text, separator):
    pieces = []
    piece = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.find(" ", index)
            end = len(text) if end == -1 else end + 1
            piece += text[index:end]
            index = end
            continue
        if text.startswith("/*", index):
            end = text.find("*/", index)
            index = len(text) if end == -1 else end + 2
            continue
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end == -1 else end
            continue
        if char == separator:
            pieces.append(piece)
            piece = ""
        else:
            piece += char
        index += 1
    pieces.append(piece)
    return pieces


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.header = ""
        self.ports = {}
        self.port_order = []
        self.wires = []
        self.cells = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.top = module.group(1)
        self.port_order = [normal_name(port) for port in module.group(2).split(",")]
        body = text[module.end():text.rfind("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                for name in declaration.group(5).split(","):
                    name = normal_name(name)
                    width = None
                    if declaration.group(2):
                        width = (int(declaration.group(3)), int(declaration.group(4)))
                    self.ports[name] = (declaration.group(1), width)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                fail(f"{path}: assign statements are not handled ({statement[:60]})")
            else:
                instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    fail(f"{path}: cannot read the statement '{statement[:80]}'")
                cell, name, pins = instance.group(1), normal_name(instance.group(2)), instance.group(3)
                if cell not in self.liberty and not cell.startswith("sky130_fd_sc_hd__"):
                    fail(f"{path}: cell {cell} of {name} is in no library")
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                    nets = split_nets(pin.group(2))
                    if len(nets) == 1:
                        connections[pin.group(1)] = nets[0]
                    elif nets:
                        for bit, net in enumerate(reversed(nets)):
                            connections[f"{pin.group(1)}[{bit}]"] = net
                self.cells[name] = (cell, connections)
        self.index()

    @staticmethod
    def statements(body):
        for statement in split_outside_names(body, ";")[:-1]:
            yield statement.strip()

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        info = self.liberty.get(cell)
        if info is None:
            return "physical"
        return info["pins"].get(base, "input")

    def is_state(self, name):
        cell = self.cells[name][0]
        info = self.liberty.get(cell)
        return info is None or info["state"] or not cell.startswith("sky130_fd_sc_hd__")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, width) in self.ports.items():
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        return {name for name, (cell, _) in self.cells.items()
                if self.liberty.get(cell, {}).get("state") and not self.liberty[cell]["gate"]}


def rtl_name(name):
    return SUFFIX.sub("", name)


def vector_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def scan_cell(cell):
    match = re.match(r"^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$", cell)
    if not match:
        fail(f"no scan flop for {cell}")
    return f"sky130_fd_sc_hd__s{match.group(1)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old-synth", required=True, help="the start's synthesized netlist")
    parser.add_argument("--new-synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="the start's final netlist")
    parser.add_argument("--diff", required=True, help="report of the equivalence run between the two syntheses")
    parser.add_argument("--scope", action="append", required=True, help="instance prefix of a unit whose RTL changed")
    parser.add_argument("--max-reported", type=int, default=1000, help="the run's limit of reported differences")
    parser.add_argument("--out-synth", required=True)
    parser.add_argument("--out-patch", required=True)
    parser.add_argument("--out-record", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    old = Netlist(arguments.old_synth, liberty)
    new = Netlist(arguments.new_synth, liberty)
    layout = Netlist(arguments.layout, liberty)
    print(f"eco_patch: read {len(old.cells)} cells of the start's synthesis, {len(new.cells)} of the new one, "
          f"{len(layout.cells)} of the start's layout")

    def in_scope(name):
        return any(name.startswith(prefix) for prefix in arguments.scope)

    # Registers that the equivalence run names, by their source names
    report = json.load(open(arguments.diff))
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis or "unmatched" not in diagnosis:
        fail(f"{arguments.diff} holds no list of differing points")
    if report.get("verdict") == "EQUIVALENT":
        fail("the equivalence run found no difference, so there is nothing to patch")
    flagged = set()
    for point in diagnosis["failing"]:
        for side in ("golden", "candidate"):
            flagged.add(rtl_name(point[side].rsplit(":", 1)[0]))
    for register in diagnosis["unmatched"]:
        flagged.add(rtl_name(register["register"]))
    if len(diagnosis["failing"]) >= arguments.max_reported:
        fail("the equivalence run listed only part of the differing points; raise max_reported_differences")
    outside = sorted(name for name in flagged if not in_scope(name))
    inside = sorted(name for name in flagged if in_scope(name))

    old_registers = {rtl_name(name): name for name in old.registers()}
    new_registers = {rtl_name(name): name for name in new.registers()}
    layout_registers = {rtl_name(name): name for name in layout.registers()}
    if set(old_registers) != set(layout_registers):
        fail("the start's layout and synthesis hold different registers")

    # Seeds: the whole vectors of the flagged registers of the changed units, since the run decides only part
    # of the points once some registers have no partner, and the registers that only the new synthesis has
    flagged_vectors = {vector_name(name) for name in inside if name in new_registers}
    seeds = [register for name, register in new_registers.items() if vector_name(name) in flagged_vectors]
    seeds += [register for name, register in new_registers.items() if in_scope(name) and name not in old_registers]
    seeds = sorted(set(seeds))
    # Remove the registers whose whole vector the new RTL lacks. A bit that the new synthesis dropped from a
    # vector that stays (its use ended, such as the top bit of F) keeps its cell, as the RTL keeps it.
    new_vectors = {vector_name(name) for name in new_registers}
    removed = sorted(old_registers[name] for name in old_registers
                     if in_scope(name) and name not in new_registers and vector_name(name) not in new_vectors)

    # Copy cones; a boundary net is named by its driver in the start, a copied one gets a new name
    copied = {}
    new_flops = {}
    changed = {}
    net_reference = {}
    queue = list(seeds)

    def target_reference(net):
        if net in net_reference:
            return net_reference[net]
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "port":
            reference = ("port", pin)
        elif new.is_state(instance):
            name = rtl_name(instance)
            if name in old_registers:
                reference = ("pin", old_registers[name], pin)
            elif instance in new_registers.values():
                if instance not in new_flops and instance not in queue:
                    queue.append(instance)
                reference = ("new", "eco_" + net)
            elif instance in old.cells:
                reference = ("pin", instance, pin)
            else:
                fail(f"boundary {instance} of the new netlist is not in the start")
        else:
            copy_cell(instance)
            reference = ("new", "eco_" + net)
        net_reference[net] = reference
        return reference

    def copy_cell(instance):
        if instance in copied:
            return
        cell, connections = new.cells[instance]
        copied[instance] = ("eco_" + instance, cell, {})
        for pin, net in connections.items():
            if new.direction(cell, pin) == "output":
                copied[instance][2][pin] = ("new", "eco_" + net)
                net_reference[net] = ("new", "eco_" + net)
        for pin, net in connections.items():
            if new.direction(cell, pin) != "output":
                copied[instance][2][pin] = target_reference(net)

    # A new flop's clock and reset are those of a start register on the same net of the new synthesis
    def control_reference(register, pin, net):
        for load, load_pin in sorted(new.loads.get(net, [])):
            if load != register and load_pin == pin and load in new_registers.values() and rtl_name(load) in old_registers:
                return ("pin", old_registers[rtl_name(load)], pin)
        return target_reference(net)

    while queue:
        register = queue.pop(0)
        name = rtl_name(register)
        cell, connections = new.cells[register]
        pins = {}
        for pin, net in connections.items():
            direction = new.direction(cell, pin)
            if pin in CONTROL_PINS and name in old_registers:
                pins[pin] = ("keep",)
            elif pin in CONTROL_PINS:
                pins[pin] = control_reference(register, pin, net)
            elif direction == "output":
                pins[pin] = ("new", "eco_" + net) if name not in old_registers else ("keep",)
                if name not in old_registers:
                    net_reference[net] = ("new", "eco_" + net)
            else:
                pins[pin] = target_reference(net)
        if name in old_registers:
            old_cell = old.cells[old_registers[name]][0]
            if re.sub(r"_\d+$", "", old_cell) != re.sub(r"_\d+$", "", cell):
                fail(f"register {name} changes from {old_cell} to {cell}")
            changed[old_registers[name]] = (cell, pins)
        else:
            new_flops[register] = (cell, pins)

    # Write the patch of the layout as Tcl data
    with open(arguments.out_patch, "w") as patch:
        patch.write("# Generated by scripts/eco_patch.py. Do not edit.\n")
        patch.write("set patch_cells {\n")
        for instance, (name, cell, pins) in sorted(copied.items()):
            patch.write(f"  {{{name} {cell}}}\n")
        for register, (cell, pins) in sorted(new_flops.items()):
            patch.write(f"  {{{register} {scan_cell(cell)}}}\n")
        patch.write("}\nset patch_connections {\n")
        for instance, (name, cell, pins) in sorted(copied.items()):
            for pin, reference in sorted(pins.items()):
                patch.write(f"  {{{name} {pin} {{{' '.join(reference)}}}}}\n")
        for register, (cell, pins) in sorted(new_flops.items()) + sorted(changed.items()):
            for pin, reference in sorted(pins.items()):
                if reference[0] == "keep" or pin in CONTROL_PINS and register in changed:
                    continue
                patch.write(f"  {{{register} {pin} {{{' '.join(reference)}}}}}\n")
        patch.write("}\nset patch_new_flops {\n")
        for register in sorted(new_flops):
            patch.write(f"  {{{register}}}\n")
        patch.write("}\nset patch_removed {\n")
        for register in removed:
            patch.write(f"  {{{register}}}\n")
        patch.write("}\n")

    # Splice the same cones into the start's synthesized netlist, sweep what no longer drives anything
    spliced = {name: (cell, dict(connections)) for name, (cell, connections) in old.cells.items()}
    for register in removed:
        del spliced[register]

    def net_name(reference):
        if reference[0] == "port":
            return reference[1]
        if reference[0] == "new":
            return reference[1]
        instance, pin = reference[1], reference[2]
        net = old.cells[instance][1].get(pin)
        if net is None:
            net = f"eco_{instance}_{pin}"
            spliced[instance][1][pin] = net
        return net

    for instance, (name, cell, pins) in copied.items():
        spliced[name] = (cell, {pin: net_name(reference) for pin, reference in pins.items()})
    for register, (cell, pins) in new_flops.items():
        spliced[register] = (cell, {pin: net_name(reference) for pin, reference in pins.items()})
    for register, (cell, pins) in changed.items():
        connections = spliced[register][1]
        for pin, reference in pins.items():
            if reference[0] != "keep" and pin not in CONTROL_PINS:
                connections[pin] = net_name(reference)
    swept = sweep(spliced, liberty, old.ports)

    write_netlist(arguments.out_synth, old, spliced)
    undriven = check_driven(spliced, liberty, old.ports)
    if undriven:
        fail(f"{len(undriven)} inputs of the spliced netlist have no driver, such as {undriven[:5]}")

    record = {
        "flagged_outside_scope": outside,
        "flagged_in_scope": inside,
        "flagged_vectors": sorted(flagged_vectors),
        "changed_registers": sorted(changed),
        "new_registers": sorted(new_flops),
        "removed_registers": removed,
        "copied_cells": len(copied),
        "swept_from_synthesis": sorted(swept),
    }
    json.dump(record, open(arguments.out_record, "w"), indent=1)
    print(f"eco_patch: {len(flagged)} registers named by the equivalence run, {len(inside)} in the changed units")
    print(f"eco_patch: {len(changed)} changed registers, {len(new_flops)} new, {len(removed)} removed, "
          f"{len(copied)} cells copied, {len(swept)} cells swept from the start's synthesis")
    print(f"eco_patch: wrote {arguments.out_synth}, {arguments.out_patch} and {arguments.out_record}")


def sweep(cells, liberty, ports):
    swept = []
    while True:
        read = set()
        for name, (cell, connections) in cells.items():
            info = liberty.get(cell)
            for pin, net in connections.items():
                if info is None or info["pins"].get(pin.split("[")[0], "input") != "output":
                    read.add(net)
        read.update(port for port, (direction, width) in ports.items() if direction == "output")
        read.update(f"{port}[{bit}]" for port, (direction, width) in ports.items() if direction == "output" and width
                    for bit in range(min(width), max(width) + 1))
        dead = []
        for name, (cell, connections) in cells.items():
            info = liberty.get(cell)
            if info is None or not cell.startswith("sky130_fd_sc_hd__"):
                continue
            outputs = [net for pin, net in connections.items() if info["pins"].get(pin.split("[")[0]) == "output"]
            if outputs and not any(net in read for net in outputs):
                dead.append(name)
        if not dead:
            return swept
        for name in dead:
            del cells[name]
        swept.extend(dead)


def check_driven(cells, liberty, ports):
    driven = set()
    for port, (direction, width) in ports.items():
        if direction == "input":
            driven.add(port)
            if width:
                driven.update(f"{port}[{bit}]" for bit in range(min(width), max(width) + 1))
    for name, (cell, connections) in cells.items():
        info = liberty.get(cell)
        for pin, net in connections.items():
            if info and info["pins"].get(pin.split("[")[0]) == "output":
                driven.add(net)
    undriven = []
    for name, (cell, connections) in cells.items():
        info = liberty.get(cell)
        for pin, net in connections.items():
            if info and info["pins"].get(pin.split("[")[0]) != "output" and net not in driven:
                undriven.append(f"{name}/{pin}")
    return undriven


def escape(name, port_bits=()):
    if name in port_bits or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_netlist(path, netlist, cells):
    nets = set()
    for cell, connections in cells.values():
        nets.update(connections.values())
    port_bits = set()
    for port, (direction, width) in netlist.ports.items():
        port_bits.add(port)
        if width:
            port_bits.update(f"{port}[{bit}]" for bit in range(min(width), max(width) + 1))
    with open(path, "w") as out:
        out.write("// Generated by scripts/eco_patch.py: the start's synthesis with the changed cones. Do not edit.\n")
        out.write(f"module {netlist.top}({', '.join(netlist.port_order)});\n")
        for port in netlist.port_order:
            direction, width = netlist.ports[port]
            span = f" [{width[0]}:{width[1]}]" if width else ""
            out.write(f"  {direction}{span} {port};\n")
        for net in sorted(nets - port_bits):
            out.write(f"  wire {escape(net)};\n")
        buses = defaultdict(dict)
        for name in sorted(cells):
            cell, connections = cells[name]
            grouped = {}
            for pin, net in connections.items():
                match = re.match(r"(\w+)\[(\d+)\]$", pin)
                if match:
                    grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    grouped[pin] = net
            pins = []
            for pin, value in grouped.items():
                if isinstance(value, dict):
                    bits = [escape(value[bit], port_bits) for bit in sorted(value, reverse=True)]
                    pins.append(f".{pin}({{ {', '.join(bits)} }})")
                else:
                    pins.append(f".{pin}({escape(value, port_bits)})")
            out.write(f"  {cell} {escape(name)} (\n    " + ",\n    ".join(pins) + "\n  );\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()
