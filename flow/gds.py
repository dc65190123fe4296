# Qeshm-UBD GDS stream
import argparse
import collections
import os
import re
import sys

import klayout.db as db

ROUTING_WORDS = {"NEW", "RECT", "POLYGON", "VIRTUAL", "MASK", "+", ";", "("}
VIA_PREFIX = "VIA_"


# Gather the lines of some DEF sections
def sections(path, names):
    found = {name: [] for name in names}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in names:
                current = words[0]
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is not None:
                found[current].append(line)
    return found


# Count the masters and vias that a DEF places
def def_contents(path):
    parts = sections(path, {"VIAS", "COMPONENTS", "NETS", "SPECIALNETS"})

    # Count the masters placed
    masters = collections.Counter()
    for line in parts["COMPONENTS"]:
        words = line.split()
        if words[0] == "-":
            masters[words[2]] += 1

    # Read the layers of each via defined in the DEF
    via_layers = {}
    for line in parts["VIAS"]:
        words = line.split()
        if words[0] == "-":
            name = words[1]
            via_layers[name] = set()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            via_layers[name].update(words[at + 1:at + 4])
        for at, word in enumerate(words):
            if word in ("RECT", "POLYGON") and at + 1 < len(words) and words[at + 1] != "(":
                via_layers[name].add(words[at + 1])

    # Count the vias in the routing: every name that follows a point, where a stack is written as several
    # names in a row (VIA12 VIA23), and an array as a name with DO x BY y STEP dx dy
    vias = collections.Counter()
    for name in ("NETS", "SPECIALNETS"):
        words = " ".join(parts[name]).split()
        at = 0
        while at < len(words):
            if words[at] != ")":
                at += 1
                continue
            at += 1
            while at < len(words) and words[at] not in ROUTING_WORDS:
                via = words[at]
                count = 1
                if at + 4 < len(words) and words[at + 1] == "DO" and words[at + 3] == "BY":
                    count = int(words[at + 2]) * int(words[at + 4])
                    at += 4
                    if at + 3 < len(words) and words[at + 1] == "STEP":
                        at += 3
                vias[via] += count
                at += 1
    return masters, via_layers, vias


# Read the layers of each via that a LEF defines
def lef_via_layers(paths):
    layers = {}
    name = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and words and words[0] == "LAYER":
                    layers[name].add(words[1])
    return layers


# Read the GDS layer of each LEF layer from the layer map
def layer_numbers(lyt_path):
    with open(lyt_path) as stream:
        text = stream.read()
    lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef)}


# Stream the DEF with the kit's cells merged in
def stream(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name every LEF by its full path. The layer map's own list counts from the DEF's folder, and a via whose
    # LEF is not found there is dropped with a warning only.
    if not args.lef_from_lyt:
        config.lef_files = [os.path.abspath(path) for path in args.lef]
    print("gds: LEF files " + " ".join(config.lef_files))

    # Read no other LEF from the DEF's folder, which also holds the block's own abstract
    config.read_lef_with_def = False

    # Leave out placement blockages and regions, which the reader puts on a spare layer number (nwell's 1/0 when
    # the LEF is missing)
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    # Read the DEF
    print("gds: reading " + args.def_file)
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit("gds: the DEF has no design " + args.top)
    top_index = layout.cell(args.top).cell_index()

    # Empty the LEF views of the cells, then fill them from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith(VIA_PREFIX) \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in args.gds:
        print("gds: merging " + path)
        layout.read(path)

    # Keep only the design's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.out + ".part", save)


# Hold the written stream to the DEF
def check(args):
    masters, def_vias, via_uses = def_contents(args.def_file)
    known_vias = lef_via_layers(args.lef)
    known_vias.update(def_vias)
    numbers = layer_numbers(args.lyt)
    allowed_empty = re.compile(args.no_layout) if args.no_layout else None
    faults = []

    # Read the stream back
    print("gds: checking %s.part against %s" % (args.out, args.def_file))
    layout = db.Layout()
    layout.read(args.out + ".part")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit("gds: top cells %s, expected only %s" % (tops, args.top))
    top = layout.cell(args.top)

    # Count the instances in the top cell
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()

    # Hold every master of the DEF to its cell in the GDS
    empty_kept = []
    for master, count in sorted(masters.items()):
        if not layout.has_cell(master):
            faults.append("cell %s is missing" % master)
            continue
        if placed[master] != count:
            faults.append("cell %s has %d instances, the DEF %d" % (master, placed[master], count))
        if layout.cell(master).is_empty():
            if allowed_empty and allowed_empty.fullmatch(master):
                empty_kept.append("%s (%d)" % (master, count))
            else:
                faults.append("cell %s has no layout" % master)

    # Hold every via of the routing to its cell, its layers and its count
    for via, count in sorted(via_uses.items()):
        name = VIA_PREFIX + via
        if not layout.has_cell(name):
            faults.append("via %s is missing, %d uses" % (via, count))
            continue
        if placed[name] != count:
            faults.append("via %s has %d instances, the DEF %d" % (via, placed[name], count))
        cell = layout.cell(name)
        drawn = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                 for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}
        expected = {numbers.get(layer) for layer in known_vias.get(via, ())}
        if not expected or None in expected:
            faults.append("via %s has no known layers" % via)
        elif drawn != expected:
            faults.append("via %s is drawn on %s, expected %s" % (via, sorted(drawn), sorted(expected)))

    # Refuse any other cell without a layout
    used = set(masters) | {VIA_PREFIX + via for via in via_uses}
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in used:
            faults.append("cell %s has no layout" % cell.name)

    # Report the figures and faults
    box = top.dbbox()
    print("gds: top cell %s, bounding box (%.3f %.3f) (%.3f %.3f) um" % (args.top, box.left, box.bottom, box.right, box.top))
    print("gds: %d cells, %d instances, %d vias of %d kinds" % (
        layout.cells(), sum(placed.values()), sum(via_uses.values()), len(via_uses)))
    if empty_kept:
        print("gds: kept as empty cells, since the kit has no layout for them: " + ", ".join(empty_kept))
    for fault in faults:
        print("gds: " + fault)
    if faults:
        sys.exit("gds: %d faults in %s.part" % (len(faults), args.out))
    print("gds: every cell and via of the DEF is in the stream")

    # Put the stream in place only once it has passed
    os.replace(args.out + ".part", args.out)
    print("gds: wrote " + args.out)


# Read the arguments and check that every input is there
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--lef-from-lyt", action="store_true")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--no-layout", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
for path in [arguments.def_file, arguments.lyt] + arguments.lef + arguments.gds:
    if not os.path.isfile(path):
        sys.exit("gds: missing input " + path)

stream(arguments)
check(arguments)
