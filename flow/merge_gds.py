#!/usr/bin/env python3
# GDS merge

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-tech", required=True, help="the kit's KLayout technology, for its layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and block LEFs")
parser.add_argument("--gds", action="append", default=[], help="cell layouts of the kit")
parser.add_argument("--block-gds", action="append", default=[], help="layouts of hardened blocks")
parser.add_argument("--black-box", action="append", default=[], help="a cell that has no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()
level = args.top
start = time.time()
failures = []


def say(text):
    print(f"{level}: {text}", flush=True)


def fail(what, items):
    items = sorted(items)
    if items:
        failures.append(what)
        say(f"error: {what}: {len(items)}, first {', '.join(str(item) for item in items[:8])}")


# Warnings of the DEF reader that are expected
# The DEF counts in nm and the kit's GDS in quarters of a nm, so every DEF
# coordinate converts exactly. Routing and placement blockages guide the
# layout tool only and have no mask layer.
EXPECTED = [
    re.compile(r"DEF UNITS does not match reader DBU \(DEF UNITS is 1000 "),
    re.compile(r"No mapping for layer '\w+', purpose 'BLK' - layer is ignored"),
    re.compile(r"No mapping for purpose 'BLOCKAGE' - layer is ignored"),
]

# Check the inputs
for path in [args.def_file, args.layer_tech, *args.lef, *args.gds, *args.block_gds]:
    if not os.path.isfile(path):
        fail("missing input", [path])
if failures:
    sys.exit(1)


def tokens(path, first, last, required=True):
    """The words of a DEF or LEF between the line that opens with first and the one that opens with last."""
    words, inside = [], False
    with open(path) as handle:
        for line in handle:
            if not inside and line.startswith(first):
                inside = True
            if inside:
                words += line.split()
                if line.startswith(last):
                    return words
    if inside or required:
        say(f"error: {path} has no whole {first.strip()} section")
        sys.exit(1)
    return words


# Count the placed cells of the DEF
words = tokens(args.def_file, "COMPONENTS ", "END COMPONENTS")
placed = collections.Counter(words[index + 2] for index, word in enumerate(words) if word == "-")
unplaced = [words[index - 1] for index, word in enumerate(words) if word == "UNPLACED"]
fail("unplaced cells in the DEF", unplaced)
say(f"DEF has {sum(placed.values())} cells of {len(placed)} kinds")

# Collect the via names of the DEF and the technology LEF
via_names = set()
words = tokens(args.def_file, "VIAS ", "END VIAS", required=False)
via_names |= {words[index + 1] for index, word in enumerate(words) if word == "-"}
with open(args.lef[0]) as handle:
    via_names |= {line.split()[1] for line in handle if line.startswith("VIA ")}

# Count the vias of the DEF's wiring
# A via follows a point or a via of the same route, and may carry an
# orientation and a DO BY STEP array.
orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
after_point = {"(", "NEW", ";", "+", "RECT", "MASK", "VIRTUAL"}
def_vias = collections.Counter()
unparsed = []
for section in ["SPECIALNETS", "NETS"]:
    words = tokens(args.def_file, section + " ", "END " + section)
    for index, word in enumerate(words):
        if word != ")" or index + 1 == len(words):
            continue
        name = words[index + 1]
        if name in after_point:
            continue
        if name not in via_names:
            unparsed.append(f"{name} after a point in {section}")
            continue
        count, next_word = 1, index + 2
        if words[next_word] in orientations:
            next_word += 1
        if words[next_word] == "DO":
            count = int(words[next_word + 1]) * int(words[next_word + 3])
        def_vias[name] += count
words = tokens(args.def_file, "PINS ", "END PINS")
for index, word in enumerate(words):
    if word == "VIA" and words[index - 1] == "+":
        def_vias[words[index + 1]] += 1
fail("unparsed wiring in the DEF", unparsed)
say(f"DEF has {sum(def_vias.values())} vias of {len(def_vias)} kinds")

# Read the LEF sizes of the hardened blocks
sizes = {}
for path in args.lef[1:]:
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))

# Load the cell layouts
kit_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    kit_layouts.append(layout)
block_layouts = {}
for path in args.block_gds:
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"top cells in {path}", [cell.name for cell in layout.top_cells()])
        continue
    block_layouts[layout.top_cell().name] = layout

# Set up the reader
# LEF paths are given whole and no LEF is looked up beside the DEF, because
# a path taken relative to the DEF's folder loses the vias. Cells come only
# from the layouts given here, never from LEF geometry. Via cells are named
# after the level, so that a block's vias and the top's stay apart.
technology = db.Technology()
technology.load(args.layer_tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = kit_layouts + list(block_layouts.values())
prefix = f"{level}_VIA_"
config.via_cellname_prefix = prefix
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

# Read the DEF and keep the reader's messages
# The reader prints its warnings on the standard output.
layout = db.Layout()
with tempfile.TemporaryFile(mode="w+") as messages:
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    os.dup2(messages.fileno(), 1)
    os.dup2(messages.fileno(), 2)
    try:
        layout.read(args.def_file, options)
    finally:
        os.dup2(saved[0], 1)
        os.dup2(saved[1], 2)
        for handle in saved:
            os.close(handle)
    messages.seek(0)
    lines = [line.rstrip() for line in messages if line.strip()]
for line in lines:
    print(line)
unexpected = [line for line in lines if not any(pattern.search(line) for pattern in EXPECTED)]
fail("unexpected messages of the DEF reader", unexpected)
say(f"DEF read, {len(lines)} messages, {time.time() - start:.0f} s")

if not layout.has_cell(level):
    fail("top cell missing from the DEF", [level])
    sys.exit(1)
top = layout.cell(level)

# Merge the second copies of kit cells
# A block's layout brings its own copy of each kit cell, which the reader
# renames NAME$1. Where it draws the same shapes as the top's copy, every
# instance of it is moved onto the top's copy.
def same_shapes(first, second):
    """Whether two cells, of this layout or another, draw the same shapes on every layer."""
    numbers = {(info.layer, info.datatype) for cell in (first, second) for info in cell.layout().layer_infos()}
    for number in numbers:
        regions = []
        for cell in (first, second):
            index = cell.layout().find_layer(*number)
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def same_tree(first, second, compared=None):
    """Whether two cells hold the same shapes and the same instances of like cells, level by level."""
    compared = set() if compared is None else compared
    if (first.cell_index(), second.cell_index()) in compared:
        return True
    compared.add((first.cell_index(), second.cell_index()))
    numbers = {(info.layer, info.datatype) for cell in (first, second) for info in cell.layout().layer_infos()}
    for number in numbers:
        regions = []
        for cell in (first, second):
            index = cell.layout().find_layer(*number)
            regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    children = []
    for cell in (first, second):
        placed = collections.Counter()
        for instance in cell.each_inst():
            name = re.sub(r"\$\d+$", "", instance.cell.name)
            placed[name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb] += 1
        children.append(placed)
    if children[0] != children[1]:
        return False
    for instance in first.each_inst():
        name = re.sub(r"\$\d+$", "", instance.cell.name)
        if not second.layout().has_cell(name) or not same_tree(instance.cell, second.layout().cell(name), compared):
            return False
    return True


replacements = {}
for cell in [layout.cell(index) for index in top.called_cells()]:
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if match and layout.has_cell(match.group(1)) and same_shapes(cell, layout.cell(match.group(1))):
        replacements[cell.cell_index()] = layout.cell(match.group(1)).cell_index()
parents = {parent for index in replacements for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    for instance in [instance for instance in layout.cell(parent).each_inst() if instance.cell_index in replacements]:
        instance.cell_index = replacements[instance.cell_index]
merged = 0
for index in replacements:
    cell = layout.cell(index)
    if cell.parent_cells():
        fail("kit cells whose instances could not be moved", [cell.name])
        continue
    cell.delete()
    merged += 1
say(f"{merged} second copies of kit cells merged")

# Compare the cells with the DEF
masters, vias = collections.Counter(), collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(prefix):
        vias[name[len(prefix):]] += instance.size()
    else:
        masters[re.sub(r"\$\d+$", "", name)] += instance.size()
fail("cells that differ in number from the DEF", [f"{name} ({masters[name]} against {placed[name]})"
                                                  for name in placed.keys() | masters.keys() if masters[name] != placed[name]])
fail("vias that differ in number from the DEF", [f"{name} ({vias[name]} against {def_vias[name]})"
                                                 for name in def_vias.keys() | vias.keys() if vias[name] != def_vias[name]])
say(f"GDS has {sum(masters.values())} cells and {sum(vias.values())} vias")

# Check every cell below the top for a layout
# A black box is written as an empty cell of its own name, so that the
# hierarchy stays whole and its layout can be merged in later.
black_boxes = set(args.black_box)
empty, drawn = [], []
for index in top.called_cells():
    cell = layout.cell(index)
    base = re.sub(r"\$\d+$", "", cell.name)
    if cell.bbox().empty():
        if base in black_boxes:
            cell.ghost_cell = False
        else:
            empty.append(cell.name)
    elif base in black_boxes:
        drawn.append(cell.name)
fail("cells without a layout", empty)
fail("black boxes that have a layout", drawn)
say(f"black boxes written as empty cells: {', '.join(sorted(black_boxes & set(masters)) or ['none at this level'])}")

# Check each block against its LEF outline and its own GDS
dbu = layout.dbu
for name in block_layouts:
    if name not in masters:
        fail("blocks not placed in the DEF", [name])
        continue
    if name not in sizes:
        fail("blocks without a LEF size", [name])
        continue
    box = layout.cell(name).bbox()
    width, height = sizes[name]
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    if box != outline:
        fail("blocks whose layout is not their LEF outline", [f"{name} {box.to_dtype(dbu)} against {outline.to_dtype(dbu)}"])
    elif not same_tree(layout.cell(name), block_layouts[name].cell(name)):
        fail("blocks whose layout differs from their own GDS", [name])
    else:
        say(f"block {name} placed {masters[name]} times, {width:g} by {height:g} um, drawn as in its own GDS")

# Keep only the top's tree
extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in extra:
    layout.cell(name).prune_cell()
say(f"{len(extra)} unused top cells dropped")

if failures:
    say(f"GDS merge failed: {'; '.join(failures)}")
    sys.exit(1)

# Write the GDS
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
top.write(args.out + ".part", save)
os.replace(args.out + ".part", args.out)
say(f"wrote {args.out}, {os.path.getsize(args.out) / 1e6:.0f} MB, {time.time() - start:.0f} s")
