# GDS merge of the routed block

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

from def_text import def_lines

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "USE", "SOURCE", "WEIGHT", "PROPERTY",
            "DO", "BY", "STEP", "+", "*"}


def say(message):
    print(f"merge_gds: {message}", flush=True)


def fail(message, names=()):
    say(f"FAILED: {message}")
    for name in sorted(names):
        say(f"  {name}")
    sys.exit(1)


class Timer:
    def __init__(self):
        self.start = time.time()

    def __str__(self):
        return f"{time.time() - self.start:.1f} s"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with its cells' layouts into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def absolute_existing(path, what):
    path = os.path.abspath(path)
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return path


# Count components per master, via uses and wire segments per layer in the DEF's text
def scan_def(path):
    masters = Counter()
    vias = Counter()
    segments = Counter()
    design = None
    state = None
    for section, tokens, line in def_lines(path):
        if section is None:
            if tokens[0] == "DESIGN":
                design = tokens[1]
            continue
        if section == "COMPONENTS":
            if tokens[0] == "-":
                masters[tokens[2]] += 1
            continue
        if section not in ("NETS", "SPECIALNETS"):
            continue

        # Follow the routing statements token by token, taking a name right after a point as a via
        for index, token in enumerate(tokens):
            if token == ";":
                state = None
            elif token in ROUTE_STARTS:
                state = "layer"
            elif state is None:
                continue
            elif state == "layer":
                layer = token
                points = 0
                state = "path"
            elif state in ("point", "rect"):
                if token == ")":
                    state = "after point" if state == "point" else "path"
            elif token == "RECT":
                state = "rect"
            elif token == "(":
                points += 1
                if points > 1:
                    segments[layer] += 1
                state = "point"
            elif state == "after point" and token not in KEYWORDS and not re.fullmatch(r"[-0-9.]+", token):
                count = 1
                if tokens[index + 1:index + 2] == ["DO"] and tokens[index + 3:index + 4] == ["BY"]:
                    count = int(tokens[index + 2]) * int(tokens[index + 4])
                vias[token] += count
                points = 0
                state = "path"
            else:
                state = "path"
    if design is None:
        fail(f"{path} has no DESIGN line")
    return design, masters, vias, segments


# Read the platform's technology, with its layer map, and set the LEF files by absolute path
def reader_options(lyt_path, lef_files):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    if config.map_file:
        map_file = config.map_file
        if not os.path.isabs(map_file):
            map_file = os.path.join(os.path.dirname(lyt_path), map_file)
        config.map_file = absolute_existing(map_file, "layer map file")
        say(f"layer map from {config.map_file}")
    else:
        say(f"layer map from the technology file {lyt_path}")
    config.lef_files = lef_files
    config.read_lef_with_def = False

    # Make every macro a cell to be filled from the GDS files, with no LEF geometry left in it
    config.macro_resolution_mode = 2

    # Leave the routing and placement blockages out, since they are no mask data and would cover the notch
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return technology, options


# The layer map's names, such as met1.drawing, with their layer and datatype
def mapped_layers(config):
    names = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not names:
        fail("the technology file's layer map gives no layers")
    return names


# The pin layers whose drawing layer has the same number and datatype 20, such as met1.pin 68/16 and met1.drawing 68/20
def pin_layer_pairs(names):
    pairs = []
    for name, (layer, datatype) in names.items():
        if name.endswith(".pin") and datatype == 16 and names.get(name[:-4] + ".drawing") == (layer, 20):
            pairs.append((layer, name))
    return sorted(pairs)


def child_counts(cell):
    counts = Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def check_merged(path, top_name, via_prefix, layer_names, def_masters, def_vias, def_segments):
    merged = db.Layout()
    merged.read(path)
    tops = merged.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        fail(f"the GDS has the top cells {[cell.name for cell in tops]}, not {top_name} alone")
    top = tops[0]

    # Compare the instances of each master and via
    counts = child_counts(top)
    gds_masters = Counter({name: count for name, count in counts.items() if not name.startswith(via_prefix)})
    gds_vias = Counter({name[len(via_prefix):]: count for name, count in counts.items() if name.startswith(via_prefix)})
    say(f"GDS instances {sum(gds_masters.values())} of {len(gds_masters)} masters, DEF components "
        f"{sum(def_masters.values())} of {len(def_masters)}")
    say(f"GDS vias {sum(gds_vias.values())} of {len(gds_vias)} kinds, DEF vias {sum(def_vias.values())} of {len(def_vias)}")
    problems = []
    for name in sorted(set(def_masters) | set(gds_masters)):
        if def_masters[name] != gds_masters[name]:
            problems.append(f"{name}: DEF {def_masters[name]}, GDS {gds_masters[name]}")
    for name in sorted(set(def_vias) | set(gds_vias)):
        if def_vias[name] != gds_vias[name]:
            problems.append(f"via {name}: DEF {def_vias[name]}, GDS {gds_vias[name]}")
    if problems:
        fail("the GDS's instances differ from the DEF", problems)

    # Look for empty cells under the top
    empty = [merged.cell(index).name for index in top.called_cells() if merged.cell(index).is_empty()]
    if empty:
        fail("cells without a layout in the GDS", empty)

    # Check that every layer with wires in the DEF has shapes in the top cell
    for layer_name, count in sorted(def_segments.items()):
        if layer_name + ".drawing" not in layer_names:
            fail(f"the layer map has no {layer_name}.drawing")
        index = merged.find_layer(*layer_names[layer_name + ".drawing"])
        shapes = top.shapes(index).size() if index is not None else 0
        say(f"  {layer_name}: {count} wire segments in the DEF, {shapes} shapes in the GDS top cell")
        if shapes == 0:
            problems.append(layer_name)
    if problems:
        fail("layers with wires in the DEF and none in the GDS", problems)


def main():
    arguments = parse_arguments()
    total = Timer()
    def_file = absolute_existing(arguments.def_file, "DEF")
    lef_files = [absolute_existing(path, "LEF") for path in arguments.lef]
    gds_files = [absolute_existing(path, "GDS") for path in arguments.gds]
    lyt_file = absolute_existing(arguments.lyt, "technology file")
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Count what the DEF holds
    timer = Timer()
    design, def_masters, def_vias, def_segments = scan_def(def_file)
    if design != arguments.top:
        fail(f"the DEF's design is {design}, not {arguments.top}")
    say(f"DEF {def_file}: {sum(def_masters.values())} components of {len(def_masters)} masters, "
        f"{sum(def_vias.values())} vias of {len(def_vias)} kinds, {sum(def_segments.values())} wire segments ({timer})")

    # Read the DEF with the LEFs
    timer = Timer()
    technology, options = reader_options(lyt_file, lef_files)
    via_prefix = options.lefdef_config.via_cellname_prefix
    layer_names = mapped_layers(options.lefdef_config)
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        fail(f"the DEF gives the top cells {[cell.name for cell in tops]}, not {arguments.top} alone")
    top = tops[0]
    box = top.dbbox()
    say(f"read the DEF with {len(lef_files)} LEF files, top cell {box.width():.2f} x {box.height():.2f} um ({timer})")

    # Check that every via of the DEF has its cell and geometry
    missing_vias = []
    for name in def_vias:
        cell = layout.cell(via_prefix + name)
        if cell is None or cell.is_empty() or cell.is_ghost_cell():
            missing_vias.append(name)
    if missing_vias:
        fail("vias of the DEF have no geometry; check that the technology LEF defines them", missing_vias)

    # Find each master in the GDS files
    timer = Timer()
    masters = sorted(set(def_masters) | {name for name in child_counts(top) if not name.startswith(via_prefix)})
    sources = []
    unfound = set(masters)
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        supplied = sorted(name for name in unfound if library.cell(name) is not None)
        unfound -= set(supplied)
        sources.append((path, library, supplied))
        say(f"{os.path.basename(path)}: {len(supplied)} of the masters")
    if unfound:
        fail("masters with no layout in the GDS files", unfound)

    # Fill the masters' cells from the GDS files
    for path, library, supplied in sources:
        if not supplied:
            continue
        targets = []
        for name in supplied:
            cell = layout.cell(name)
            cell.clear()
            cell.ghost_cell = False
            targets.append(cell.cell_index())
        originals = [library.cell(name).cell_index() for name in supplied]
        cell_map = db.CellMapping()
        cell_map.for_multi_cells_full(layout, targets, library, originals)
        layer_map = db.LayerMapping()
        layer_map.create_full(layout, library)
        layout.copy_tree_shapes(library, cell_map, layer_map)
    say(f"copied the layouts of {len(masters)} masters ({timer})")

    # Copy each pin shape that is not drawn yet to the drawing datatype
    timer = Timer()
    added = Counter()
    for layer_number, name in pin_layer_pairs(layer_names):
        pin_index = layout.find_layer(layer_number, 16)
        if pin_index is None:
            continue
        drawing_index = layout.layer(layer_number, 20)
        for cell in layout.each_cell():
            pins = db.Region(cell.shapes(pin_index))
            if pins.is_empty():
                continue
            undrawn = pins.not_inside(db.Region(cell.shapes(drawing_index)))
            if not undrawn.is_empty():
                cell.shapes(drawing_index).insert(undrawn)
                added[name] += undrawn.count()
    say("pin shapes copied to datatype 20: "
        + (", ".join(f"{name} {count}" for name, count in sorted(added.items())) or "none needed") + f" ({timer})")

    # Write the GDS under a temporary name
    timer = Timer()
    partial = arguments.out + ".partial"
    options_out = technology.save_layout_options
    options_out.format = "GDS2"
    options_out.gds2_write_timestamps = False
    layout.write(partial, options_out)
    say(f"wrote {partial}, {os.path.getsize(partial) / 1e6:.1f} MB ({timer})")

    # Read it back and hold it to the DEF
    timer = Timer()
    try:
        check_merged(partial, arguments.top, via_prefix, layer_names, def_masters, def_vias, def_segments)
    except SystemExit:
        os.remove(partial)
        raise
    say(f"checked the GDS against the DEF ({timer})")

    os.replace(partial, arguments.out)
    say(f"wrote {arguments.out} ({total} in all)")


if __name__ == "__main__":
    main()
