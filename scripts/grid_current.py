#!/usr/bin/env python3
# Power grid current against the layer ratings

import argparse
import collections
import json
import math
import os
import sys
import time

from def_text import def_lines

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SHOWN_ROWS = 10
# Share of a rating that floating point may add to an element exactly at its rating
ROUNDING = 1e-9


# Stop the check with the reason, which main prints on the FAIL line
class Failure(Exception):
    pass


# Print a progress line
def progress(text):
    print(f"grid_current: {text}", flush=True)


def open_text(path, what):
    # Refuse a missing or empty file before reading it
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"the {what} {path} is empty")
    return open(path)


def lef_lines(path, what):
    # Split a LEF file into its lines' words, with the semicolons apart and the comments dropped
    lines = []
    with open_text(path, what) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                lines.append((number, words))
    return lines


def read_technology(path):
    # Read the layer order, each layer's type and average current rating, and the fixed vias
    layers = []
    types = {}
    ratings = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for number, words in lef_lines(path, "technology LEF"):
        if layer is None and via is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                layers.append(layer)
            elif words[0] == "VIA" and len(words) in (2, 3):
                via = words[1]
                vias[via] = {}
            continue
        if layer is not None:
            if words == ["END", layer]:
                layer = None
            elif words[0] == "TYPE":
                types[layer] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE":
                    continue
                if len(words) != 4 or words[3] != ";":
                    raise Failure(f"{path}:{number}: unread rating of {layer}: {' '.join(words)}")
                try:
                    ratings[layer] = float(words[2])
                except ValueError:
                    raise Failure(f"{path}:{number}: unread rating of {layer}: {' '.join(words)}")
            continue
        if words == ["END", via]:
            via = None
            via_layer = None
        elif words[0] == "LAYER":
            via_layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and via_layer is not None:
            vias[via][via_layer] = vias[via].get(via_layer, 0) + 1
    if not layers:
        raise Failure(f"{path} defines no layer")
    return layers, types, ratings, vias


def read_macros(paths):
    # Read each macro's size, origin, and the rectangles of its pins, in um
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for number, words in lef_lines(path, "macro LEF"):
            if macro is None:
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                continue
            if words == ["END", macro]:
                if macros[macro]["size"] is None:
                    raise Failure(f"{path}: macro {macro} has no SIZE")
                macro = None
            elif pin is None:
                if words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macros[macro]["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
            elif words == ["END", pin]:
                pin = None
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [value for value in words[1:] if value != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise Failure(f"{path}:{number}: unread pin rectangle: {' '.join(words)}")
                macros[macro]["pins"][pin].append((layer, [float(value) for value in values]))
            elif words[0] == "POLYGON":
                raise Failure(f"{path}:{number}: pin {pin} of {macro} has a polygon, which the check does not read")
    return macros


def place_point(x, y, orientation, width, height):
    # Move a point of a cell by its orientation, into the box that the placement's corner starts
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


def turn_point(x, y, orientation):
    # Turn a point of a pin's shape about the pin's placement point
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orientation]


def statements(def_path, wanted):
    # Gather each statement of the wanted DEF sections into one list of words, with its first line
    words_so_far = []
    first = None
    units = None
    for section, words, line in def_lines(def_path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            continue
        if section not in wanted:
            continue
        if not words_so_far:
            first = line
        words_so_far.extend(words)
        if words[-1] == ";":
            yield section, words_so_far, first, units
            words_so_far = []


def point_values(words, position, previous):
    # Read a DEF point ( x y [extension] ), where a star repeats the previous point's coordinate
    close = words.index(")", position)
    values = words[position + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("a point needs two or three values")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y), extension, close + 1


# Keep the supply nets' shapes by layer and centre line, and their vias by cut layer and point
class Layout:
    def __init__(self):
        self.units = None
        self.via_cuts = {}
        self.connections = {net: set() for net in NETS}
        self.components = []
        self.wires = {}
        self.vias = {}
        self.counts = {"special wires": 0, "vias": 0, "macro pins": 0, "supply pins": 0}

    def add_rectangle(self, net, layer, low_x, low_y, high_x, high_y, kind, description):
        # File a rectangle under its layer, direction and centre line, in half DEF units
        low_x, high_x = sorted((low_x, high_x))
        low_y, high_y = sorted((low_y, high_y))
        if high_x - low_x <= high_y - low_y:
            key = (net, layer, "V", low_x + high_x)
            self.wires.setdefault(key, []).append((2 * low_y, 2 * high_y, high_x - low_x, kind, description))
        if high_y - low_y <= high_x - low_x:
            key = (net, layer, "H", low_y + high_y)
            self.wires.setdefault(key, []).append((2 * low_x, 2 * high_x, high_y - low_y, kind, description))

    def add_segment(self, net, layer, width, start, end, start_extension, end_extension, shape):
        # Turn a path segment of a special wire into its rectangle
        half = width / 2
        if start[1] == end[1]:
            left, right = sorted((start, end))
            left_extension = start_extension if left == start else end_extension
            right_extension = end_extension if left == start else start_extension
            self.add_rectangle(net, layer, left[0] - left_extension, start[1] - half, right[0] + right_extension,
                               start[1] + half, f"special wire ({shape})", f"special wire ({shape})")
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            low_extension = start_extension if low == start else end_extension
            high_extension = end_extension if low == start else start_extension
            self.add_rectangle(net, layer, start[0] - half, low[1] - low_extension, start[0] + half,
                               high[1] + high_extension, f"special wire ({shape})", f"special wire ({shape})")
        else:
            raise ValueError("a diagonal segment")
        self.counts["special wires"] += 1

    def add_via(self, net, name, point):
        # Count a via's cuts at its point, per cut layer
        if name not in self.via_cuts:
            raise ValueError(f"the via {name} is defined neither in the DEF nor in a LEF")
        for cut_layer, cuts in self.via_cuts[name].items():
            key = (net, cut_layer, 2 * point[0], 2 * point[1])
            self.vias.setdefault(key, []).append((cuts, name))
        self.counts["vias"] += 1

    def read_wiring(self, net, words, position):
        # Read the wiring of a special net up to its next option, path by path
        while True:
            layer, width = words[position], int(words[position + 1])
            position += 2
            shape = "no shape"
            while words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[position + 1] == "SHAPE":
                    shape = words[position + 2]
                position += 3
            previous = None
            previous_extension = 0
            while words[position] not in ("NEW", "+", ";"):
                if words[position] == "(":
                    point, extension, position = point_values(words, position, previous)
                    if previous is not None:
                        self.add_segment(net, layer, width, previous, point, previous_extension, extension, shape)
                    previous, previous_extension = point, extension
                elif words[position] == "MASK":
                    position += 2
                else:
                    name = words[position]
                    position += 1
                    if previous is None:
                        raise ValueError(f"the via {name} has no point")
                    if words[position] in ORIENTATIONS:
                        position += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if words[position] == "DO":
                        columns, rows = int(words[position + 1]), int(words[position + 3])
                        step_x, step_y = int(words[position + 5]), int(words[position + 6])
                        position += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.add_via(net, name, (previous[0] + column * step_x, previous[1] + row * step_y))
            if words[position] != "NEW":
                return position
            position += 1

    def read_special_net(self, words):
        # Read one special net: its connections, wires, vias and rectangles
        net = words[1]
        if net not in NETS:
            return
        position = 2
        while words[position] == "(":
            close = words.index(")", position)
            self.connections[net].add((words[position + 1], words[position + 2]))
            position = close + 1
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            option = words[position + 1]
            if option in WIRING:
                position += 3 if option == "SHIELD" else 2
                position = self.read_wiring(net, words, position)
            elif option == "RECT":
                layer = words[position + 2]
                first, _, after = point_values(words, position + 3, None)
                second, _, position = point_values(words, after, first)
                self.add_rectangle(net, layer, first[0], first[1], second[0], second[1], "special rectangle",
                                   "special rectangle")
                self.counts["special wires"] += 1
            elif option == "VIA":
                name = words[position + 2]
                position += 3
                if words[position] in ORIENTATIONS:
                    position += 1
                while words[position] == "(":
                    point, _, position = point_values(words, position, None)
                    self.add_via(net, name, point)
            elif option == "POLYGON":
                raise ValueError("a polygon, which the check does not read")
            else:
                position += 2
                while words[position] not in ("+", ";"):
                    position += 1

    def read_via_definition(self, words, cut_layers):
        # Count the cuts of a DEF via, from its ROWCOL or its cut rectangles
        name = words[1]
        cuts = {}
        if "VIARULE" in words:
            cut_layer = words[words.index("LAYERS") + 2]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                position = words.index("ROWCOL")
                rows, columns = int(words[position + 1]), int(words[position + 2])
            if "PATTERN" in words:
                raise ValueError("a via with a cut PATTERN, which the check does not read")
            cuts[cut_layer] = rows * columns
        else:
            for position, word in enumerate(words):
                if word in ("RECT", "POLYGON") and words[position - 1] == "+" and words[position + 1] in cut_layers:
                    cuts[words[position + 1]] = cuts.get(words[position + 1], 0) + 1
        if not cuts:
            raise ValueError(f"the via {name} has no cut")
        self.via_cuts[name] = cuts

    def read_pin(self, words):
        # Read the shapes of a supply pin, port by port, each moved to its port's place
        if "NET" not in words or words[words.index("NET") + 1] not in NETS:
            return
        net = words[words.index("NET") + 1]
        ports = [{"shapes": [], "place": None}]
        for position, word in enumerate(words):
            if words[position - 1] != "+":
                continue
            if word == "PORT":
                ports.append({"shapes": [], "place": None})
            elif word == "LAYER":
                corner = words.index("(", position)
                first, _, after = point_values(words, corner, None)
                second, _, _ = point_values(words, after, first)
                ports[-1]["shapes"].append((words[position + 1], first, second))
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"a pin {word.lower()}, which the check does not read")
            elif word in ("FIXED", "PLACED", "COVER"):
                point, _, after = point_values(words, position + 1, None)
                ports[-1]["place"] = (point, words[after])
        for port in (port for port in ports if port["shapes"]):
            if port["place"] is None:
                raise ValueError("a pin shape without a placement")
            (place_x, place_y), orientation = port["place"]
            for layer, first, second in port["shapes"]:
                corners = [turn_point(*first, orientation), turn_point(*second, orientation)]
                self.add_rectangle(net, layer, corners[0][0] + place_x, corners[0][1] + place_y,
                                   corners[1][0] + place_x, corners[1][1] + place_y, "supply pin",
                                   f"supply pin {words[1]}")
                self.counts["supply pins"] += 1

    def read_component(self, words, macros):
        # Keep the place and orientation of each macro instance
        if words[2] not in macros:
            return
        for position, word in enumerate(words):
            if word in ("FIXED", "PLACED", "COVER") and words[position - 1] == "+":
                point, _, after = point_values(words, position + 1, None)
                self.components.append((words[1], words[2], point, words[after]))
                return
        raise ValueError(f"the macro {words[1]} is not placed")

    def add_macro_pins(self, macros):
        # Place the rectangles of the macros' supply pins, the pins that each special net names
        for name, macro, point, orientation in self.components:
            cell = macros[macro]
            width, height = cell["size"]
            for net in NETS:
                for instance, pin in self.connections[net]:
                    if instance not in ("*", name) or pin not in cell["pins"]:
                        continue
                    for layer, (low_x, low_y, high_x, high_y) in cell["pins"][pin]:
                        corners = []
                        for x, y in ((low_x, low_y), (high_x, high_y)):
                            x, y = place_point(x + cell["origin"][0], y + cell["origin"][1], orientation, width, height)
                            corners.append((point[0] + round(x * self.units), point[1] + round(y * self.units)))
                        self.add_rectangle(net, layer, *corners[0], *corners[1], f"macro pin {pin}",
                                           f"pin {pin} of macro {name}")
                        self.counts["macro pins"] += 1


def read_layout(def_path, lef_vias, macros, cut_layers):
    # Read the vias, macro places, supply pins and special nets of the DEF, in one pass
    layout = Layout()
    for name, cuts in lef_vias.items():
        layout.via_cuts[name] = {layer: count for layer, count in cuts.items() if layer in cut_layers}
    open_text(def_path, "DEF").close()
    seen = set()
    for section, words, line, units in statements(def_path, {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}):
        layout.units = units
        seen.add(section)
        try:
            if words[0] != "-":
                raise ValueError("a statement that does not start with -")
            if section == "VIAS":
                layout.read_via_definition(words, cut_layers)
            elif section == "COMPONENTS":
                layout.read_component(words, macros)
            elif section == "PINS":
                layout.read_pin(words)
            else:
                layout.read_special_net(words)
        except (ValueError, IndexError) as error:
            raise Failure(f"{def_path}: cannot read the {section} statement that starts '{line.strip()[:100]}': "
                          f"{error}")
    if layout.units is None:
        raise Failure(f"{def_path} has no UNITS DISTANCE MICRONS")
    if "SPECIALNETS" not in seen:
        raise Failure(f"{def_path} has no SPECIALNETS")
    for net in NETS:
        if not any(key[0] == net for key in layout.wires):
            raise Failure(f"{def_path} has no special wiring of {net}")
    layout.add_macro_pins(macros)
    return layout


def match_wire(layout, net, layer, start, end):
    # Find the shape that a segment lies on: same layer, same centre line, the segment inside it
    if start[1] == end[1]:
        key, low, high = (net, layer, "H", start[1]), min(start[0], end[0]), max(start[0], end[0])
    elif start[0] == end[0]:
        key, low, high = (net, layer, "V", start[0]), min(start[1], end[1]), max(start[1], end[1])
    else:
        return None
    pieces = layout.wires.get(key, [])
    covering = [piece for piece in pieces if piece[0] <= low and high <= piece[1]]
    if covering:
        return max(covering, key=lambda piece: (piece[2], piece[3].startswith("special"))), "on one shape"
    # Cover the segment with touching pieces, and take the narrowest of them
    reach = low
    used = []
    for piece in sorted(piece for piece in pieces if piece[1] > low and piece[0] < high):
        if piece[0] > reach:
            break
        used.append(piece)
        reach = max(reach, piece[1])
    if used and reach >= high:
        return min(used, key=lambda piece: piece[2]), "over touching shapes"
    return None


def match_via(layout, net, cut_layer, start, end):
    # Find the via(s) on the cut layer at a node, or where one node's x meets the other's y; two such places or
    # none is no match
    places = {start, end, (start[0], end[1]), (end[0], start[1])}
    found = [(point, layout.vias[(net, cut_layer, *point)]) for point in places
             if (net, cut_layer, *point) in layout.vias]
    if len(found) != 1:
        return None
    point, vias = found[0]
    kind = "at a node" if point in (start, end) else "at the nodes' crossing"
    if len(vias) > 1:
        kind += f", {len(vias)} vias together"
    return point, sum(cuts for cuts, _ in vias), sorted({name for _, name in vias}), kind


# Turn half DEF units into um
def micrometres(value, layout):
    return value / (2 * layout.units)


def judge_net(path, net, layout, layers, types, ratings):
    # Judge each element of a net's current table against its rating
    order = {layer: position for position, layer in enumerate(layers)}
    worst = {}
    matches = collections.Counter()
    vias_used = collections.Counter()
    over = []
    unmatched = []
    unrated = set()
    count = 0
    judged = 0
    scale = 2 * layout.units
    with open_text(path, f"current table of {net}") as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise Failure(f"{path} has the header {header}, not the solver's current columns")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise Failure(f"{path}:{number} has {len(fields)} fields: {line.strip()}")
            try:
                start = (round(float(fields[1]) * scale), round(float(fields[2]) * scale))
                end = (round(float(fields[4]) * scale), round(float(fields[5]) * scale))
                current = abs(float(fields[6])) * 1000
                if not all(math.isfinite(float(value)) for value in fields[1:3] + fields[4:7]):
                    raise ValueError("not finite")
            except ValueError:
                raise Failure(f"{path}:{number} has a value that is not a number: {line.strip()}")
            for layer in (fields[0], fields[3]):
                if layer not in order or types.get(layer) != "ROUTING":
                    raise Failure(f"{path}:{number} names {layer}, which is no routing layer of the technology")
            count += 1
            # Gather the elements of the row: a wire, or one via on each cut layer between the two layers
            elements = []
            if fields[0] == fields[3]:
                match = match_wire(layout, net, fields[0], start, end)
                if match is None:
                    unmatched.append((number, line.strip(), f"no {fields[0]} shape of {net} holds the segment"))
                    continue
                piece, kind = match
                matches[(fields[0], f"{piece[3]}, {kind}")] += 1
                width = piece[2] / layout.units
                elements.append((fields[0], width, "um", f"{width:g} um", piece[4], (start, end)))
            else:
                low, high = sorted((order[fields[0]], order[fields[3]]))
                for cut_layer in (layer for layer in layers[low + 1:high] if types.get(layer) == "CUT"):
                    via = match_via(layout, net, cut_layer, start, end)
                    if via is None:
                        unmatched.append((number, line.strip(),
                                          f"{net} has no single via on {cut_layer} at the nodes or their crossing"))
                        break
                    point, cuts, names, kind = via
                    matches[(cut_layer, kind)] += 1
                    vias_used[(net, cut_layer, *point)] += 1
                    elements.append((cut_layer, cuts, "cuts", f"{cuts} cut{'s' if cuts != 1 else ''}",
                                     ", ".join(names), (point, point)))
            # Judge each element against the layer's rating times its width or cuts
            for layer, size, unit, size_text, source, (first, second) in elements:
                if layer not in ratings:
                    unrated.add(layer)
                    continue
                judged += 1
                rating = ratings[layer] * size
                ratio = current / rating if rating > 0 else float("inf")
                element = {"net": net, "layer": layer, "current_ma": current, "rating_ma": rating, "ratio": ratio,
                           "size": size, "unit": unit, "size_text": size_text, "on": source, "row": number,
                           "from_um": [micrometres(first[0], layout), micrometres(first[1], layout)],
                           "to_um": [micrometres(second[0], layout), micrometres(second[1], layout)]}
                if layer not in worst or ratio > worst[layer]["ratio"]:
                    worst[layer] = element
                if ratio > 1 + ROUNDING:
                    over.append(element)
    if count == 0:
        raise Failure(f"{path} has no rows")
    if unrated:
        raise Failure(f"the technology LEF gives no DCCURRENTDENSITY AVERAGE for {', '.join(sorted(unrated))}")
    return {"rows": count, "elements": judged, "worst": worst, "over": over, "unmatched": unmatched,
            "matches": matches, "vias_used": vias_used}


def place_text(element):
    # Write an element's place: a via's point, or a segment's two ends
    first, second = element["from_um"], element["to_um"]
    if first == second:
        return f"({first[0]:.3f}, {first[1]:.3f})"
    return f"({first[0]:.3f}, {first[1]:.3f})-({second[0]:.3f}, {second[1]:.3f})"


# Name an element with its current, rating, share and the row it came from
def element_text(element):
    return (f"{element['net']} {element['layer']} at {place_text(element)}: {element['current_ma']:.4f} mA against "
            f"{element['rating_ma']:.4f} mA ({element['size_text']}), ratio {element['ratio']:.3f}, "
            f"on {element['on']}, row {element['row']} of {element['net']}.current.csv")


def print_table(results, layers):
    # Print the worst element of each net and layer
    rows = [("net", "layer", "current mA", "rating mA", "ratio", "size", "place (um)", "on")]
    for net, result in results.items():
        for layer in (layer for layer in layers if layer in result["worst"]):
            element = result["worst"][layer]
            rows.append((net, layer, f"{element['current_ma']:.4f}", f"{element['rating_ma']:.4f}",
                         f"{element['ratio']:.3f}", element["size_text"], place_text(element), element["on"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    progress("worst element of each net and layer")
    for row in rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])


def write_report(path, arguments, results, ratings, verdict):
    # Write the table and the verdict for the run record
    report = {"verdict": verdict, "currents": arguments.signoff, "def": arguments.layout,
              "tech_lef": arguments.tech_lef, "ratings": ratings,
              "rating_units": "mA per um of width on a routing layer, mA a cut on a cut layer", "nets": {}}
    for net, result in results.items():
        report["nets"][net] = {"rows": result["rows"], "elements": result["elements"], "over": len(result["over"]),
                               "unmatched": len(result["unmatched"]), "worst": result["worst"]}
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")


def run(arguments):
    started = time.time()
    # Read the ratings, the macros' pins and the layout
    progress(f"reading the ratings of {arguments.tech_lef}")
    layers, types, ratings, lef_vias = read_technology(arguments.tech_lef)
    rated = ", ".join(f"{layer} {ratings[layer]:g}" for layer in layers if layer in ratings)
    progress(f"average current ratings (mA/um of width, mA a cut): {rated}")
    macros = read_macros(arguments.macro_lef)
    for lef in arguments.macro_lef:
        progress(f"macro views from {lef}")
    cut_layers = {layer for layer in layers if types.get(layer) == "CUT"}
    progress(f"reading the layout {arguments.layout}")
    layout = read_layout(arguments.layout, lef_vias, macros, cut_layers)
    counts = ", ".join(f"{count} {what}" for what, count in layout.counts.items())
    progress(f"layout read in {time.time() - started:.1f} s: {counts}, {len(layout.components)} macros")
    # Judge each net's table, and say what each kind of row matched
    results = {}
    for net in NETS:
        path = os.path.join(arguments.signoff, "ir", f"{net}.current.csv")
        progress(f"judging {path}")
        result = results[net] = judge_net(path, net, layout, layers, types, ratings)
        for (layer, kind), number in sorted(result["matches"].items(),
                                            key=lambda item: (layers.index(item[0][0]), item[0][1])):
            progress(f"{net}: {number} {layer} elements matched {kind}")
        progress(f"{net}: {result['rows']} rows, {result['elements']} elements, {len(result['over'])} over their "
                 f"rating, {len(result['unmatched'])} rows matched to no shape")
    # Count the layout's vias that no row or more than one row stands on, for the record
    used = collections.Counter()
    for result in results.values():
        used.update(result["vias_used"])
    bare = sum(1 for key in layout.vias if key not in used)
    shared = sum(1 for number in used.values() if number > 1)
    progress(f"{len(used)} of the layout's {len(layout.vias)} via places carry a row; {bare} carry none, "
             f"{shared} more than one")
    # Print and record the worst elements, then list the rows that failed
    print_table(results, layers)
    over = [element for result in results.values() for element in result["over"]]
    unmatched = [(net, row) for net, result in results.items() for row in result["unmatched"]]
    elements = sum(result["elements"] for result in results.values())
    rows = sum(result["rows"] for result in results.values())
    verdict = "FAIL" if over or unmatched else "PASS"
    if arguments.report:
        write_report(arguments.report, arguments, results, ratings, verdict)
        progress(f"report written to {arguments.report}")
    for net, (number, line, reason) in unmatched[:SHOWN_ROWS]:
        print(f"  unmatched {net} row {number}: {line}: {reason}")
    for element in sorted(over, key=lambda element: -element["ratio"])[:SHOWN_ROWS]:
        print(f"  over: {element_text(element)}")
    progress(f"done in {time.time() - started:.1f} s")
    # Give the verdict
    if unmatched:
        net, (number, line, reason) = unmatched[0]
        raise Failure(f"{len(unmatched)} of {rows} rows match no shape of the layout; the first is {net} row {number} "
                      f"({line}): {reason}")
    if over:
        worst = max(over, key=lambda element: element["ratio"])
        raise Failure(f"{len(over)} of {elements} elements over their rating; the worst is {element_text(worst)}")
    worst = max((element for result in results.values() for element in result["worst"].values()),
                key=lambda element: element["ratio"])
    print(f"grid_current: PASS, all {elements} elements of {' and '.join(NETS)} ({rows} rows) at or under their "
          f"ratings; the highest share is {worst['ratio']:.3f}, {element_text(worst)}")


def main():
    # Read the arguments, run, and turn a failure into the FAIL line
    parser = argparse.ArgumentParser(description="Judge the power grid's DC currents against the layer ratings.")
    parser.add_argument("--signoff", required=True,
                        help="sign-off output folder holding ir/VDD.current.csv and ir/VSS.current.csv")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY AVERAGE")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of macros whose supply pins carry grid nodes (repeatable)")
    parser.add_argument("--report", help="JSON file for the worst elements and the verdict")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except Failure as failure:
        print(f"grid_current: FAIL, {failure}", flush=True)
        sys.exit(1)
    except (ValueError, IndexError, KeyError) as error:
        print(f"grid_current: FAIL, cannot read an input: {type(error).__name__} {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
