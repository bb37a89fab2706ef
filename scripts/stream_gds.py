#!/usr/bin/env python3
# Layout stream to GDS

import argparse
import collections
import os
import re
import resource
import sys
import tempfile
import time

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {67, 68, 69, 70, 71}
DRAWING, PIN, LABEL, CUT = 20, 16, 5, 44
VIA_PREFIX = "VIA_"

# Reader warnings that lose nothing of the layout
# The kit's layer map has no entry for blockages, so the keep-out and the LEF obstructions
# stay out of the GDS, as they must.
HARMLESS = re.compile(r"No mapping for (layer '\w+', )?purpose '(BLK|BLOCKAGE|LEFOBS)' - layer is ignored")

# Words that can follow a point in a routing statement without being a via
NOT_VIAS = {"(", "+", ";", "NEW", "RECT", "VIRTUAL", "MASK"}

started = time.time()


def report(text):
    print(f"stream_gds: {text}", flush=True)


def fail(text):
    print(f"stream_gds: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def kit_path(*parts):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's LEF, GDS and layer map can't be found")
    return os.path.join(os.environ["PDK_ROOT"], "sky130A", *parts)


def scan_def(path):
    """The DEF's design name, pin count, masters and routed vias, counted from its text."""
    design, pins, section = None, 0, None
    masters, vias = collections.Counter(), collections.Counter()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "PINS":
                    pins = int(words[1])
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    masters[words[2]] += 1
            else:
                for index in range(1, len(words)):
                    if words[index - 1] == ")" and words[index] not in NOT_VIAS:
                        count = 1
                        if words[index + 1:index + 2] == ["DO"]:
                            count = int(words[index + 2]) * int(words[index + 4])
                        vias[words[index]] += count
    return design, pins, masters, vias


def read_capturing_warnings(layout, path, options):
    """Read a layout and return the reader's warnings as lines.

    The reader prints its warnings to standard output, so both output streams are sent to a
    file while it runs and read back from there.
    """
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {number: os.dup(number) for number in (1, 2)}
    with tempfile.TemporaryFile(mode="w+") as log:
        for number in saved:
            os.dup2(log.fileno(), number)
        try:
            layout.read(path, options)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            for number, copy in saved.items():
                os.dup2(copy, number)
                os.close(copy)
        log.seek(0)
        return [line.strip() for line in log if line.strip()]


def placements(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.na * instance.nb if instance.is_regular_array() else 1
    return counts


def tree_size(cell):
    """Shapes and instances in the cell and every cell below it, each cell counted once."""
    layout = cell.layout()
    cells = [layout.cell(index) for index in [cell.cell_index(), *cell.called_cells()]]
    shapes = sum(one.shapes(layer).size() for one in cells for layer in layout.layer_indexes())
    return shapes, sum(one.child_instances() for one in cells)


parser = argparse.ArgumentParser(description="Stream a placed or routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds_file", metavar="GDS")
parser.add_argument("--top", default="fef_top", help="name of the top cell (default: fef_top)")
parser.add_argument("--lef", action="append", metavar="LEF",
                    help="LEF files, technology first; replaces the kit's three (repeat the option)")
parser.add_argument("--gds", action="append", metavar="GDS",
                    help="cell layouts; replaces the kit's two (repeat the option)")
parser.add_argument("--layer-map", metavar="MAP", help="LEF/DEF layer map (default: the kit's)")
args = parser.parse_args()

lef_files = args.lef or [
    kit_path("libs.ref", "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    kit_path("libs.ref", "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    kit_path("libs.ref", "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]
gds_files = args.gds or [
    kit_path("libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    kit_path("libs.ref", "sky130_sram_macros", "gds", "sky130_sram_2kbyte_1rw1r_32x512_8.gds"),
]
layer_map = args.layer_map or kit_path("libs.tech", "klayout", "tech", "sky130A.map")

# Check the inputs
# Every path is made absolute here, because the reader would otherwise resolve LEF files from
# the DEF's folder and drop each via that it can't find with a warning only.
lef_files = [os.path.abspath(path) for path in lef_files]
gds_files = [os.path.abspath(path) for path in gds_files]
inputs = [args.def_file, layer_map, *lef_files, *gds_files]
if missing := [path for path in inputs if not os.path.isfile(path)]:
    fail("missing input: " + ", ".join(missing))

# Count the DEF's cells and vias
design, pin_count, masters, via_uses = scan_def(args.def_file)
if design is None:
    fail(f"{args.def_file} has no DESIGN statement")
report(f"DEF {args.def_file}: design {design}, {sum(masters.values())} components of {len(masters)} masters, "
       f"{pin_count} pins, {sum(via_uses.values())} routed vias of {len(via_uses)} kinds")

# Read the DEF with the LEF abstracts
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(layer_map)
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.via_cellname_prefix = VIA_PREFIX
config.create_other_layers = False
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1
layout = db.Layout()
for path in lef_files:
    report(f"LEF {path}")
try:
    warnings = read_capturing_warnings(layout, args.def_file, options)
except RuntimeError as error:
    fail(f"the DEF can't be read: {error}")

# Sort the reader's warnings
harmless = [line for line in warnings if HARMLESS.search(line)]
serious = [line for line in warnings if not HARMLESS.search(line)]
report(f"reader warnings: {len(warnings)} ({len(harmless)} on blockages and obstructions, which stay out of the GDS)")
if serious:
    kinds = collections.Counter(re.sub(r"^Warning:\s*|\s*\(line=.*$", "", line) for line in serious)
    for text, count in kinds.most_common(12):
        report(f"  {count} x {text}")
    fail(f"the reader gave {len(serious)} other warnings, which mean lost geometry or an unknown statement; "
         "check that every LEF is given, technology first")

# Find the top cell
top = layout.cell(design) if layout.has_cell(design) else None
if top is None:
    fail(f"the reader made no cell {design}; its top cells are {[cell.name for cell in layout.top_cells()]}")
placed = placements(top)
report(f"read {layout.cells()} cells, {sum(placed.values())} placements in {design}")

# Check the cell placements
if wrong := sorted(name for name, count in masters.items() if placed[name] != count):
    fail("cell counts that differ from the DEF's components: "
         + ", ".join(f"{name} ({placed[name]} of {masters[name]})" for name in wrong[:10]))

# Check the routed vias
# A via that the reader could not resolve has no cell, or a cell without cuts.
problems = []
for name, count in sorted(via_uses.items()):
    cell_name = VIA_PREFIX + name
    if not layout.has_cell(cell_name):
        problems.append(f"{name} has no geometry")
        continue
    cell = layout.cell(cell_name)
    cuts = sum(cell.shapes(index).size() for index in layout.layer_indexes()
               if layout.get_info(index).datatype == CUT and layout.get_info(index).layer in CUTS)
    if cuts == 0:
        problems.append(f"{name} has no cut")
    if placed[cell_name] != count:
        problems.append(f"{name} is placed {placed[cell_name]} times of {count}")
if problems:
    fail("routed vias are lost: " + "; ".join(problems[:10]))
cut_shapes = collections.Counter()
for name in via_uses:
    cell = layout.cell(VIA_PREFIX + name)
    for number in CUTS:
        index = layout.find_layer(number, CUT)
        if index is not None:
            cut_shapes[number] += cell.shapes(index).size() * placed[cell.name]
if via_uses and not any(cut_shapes.values()):
    fail("the DEF has routed vias but the layout has no cut shape")
report("via cuts: " + ", ".join(f"{number}/{CUT} {cut_shapes[number]}" for number in sorted(CUTS)))

# Load the kit's cell layouts
sources = {}
libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell))
    report(f"GDS {path}: {library.cells()} cells")

# Check that every master has a layout
if lacking := sorted(name for name in masters if name not in sources):
    fail(f"cells of the DEF without a layout in {', '.join(gds_files)}: " + ", ".join(lacking[:20]))
if abstract := sorted(name for name in masters if not layout.has_cell(name)):
    fail("cells of the DEF that the reader did not make: " + ", ".join(abstract[:20]))

# Replace the LEF abstracts by the kit's layouts
# The abstracts are emptied first, since copying adds to a cell and leaves what was there.
for library in libraries:
    pairs = [(layout.cell(name), sources[name][1]) for name in masters if sources[name][0] is library]
    if not pairs:
        continue
    for target, _ in pairs:
        target.clear()
    mapping = db.CellMapping()
    mapping.for_multi_cells_full(layout, [target.cell_index() for target, _ in pairs],
                                 library, [source.cell_index() for _, source in pairs])
    layers = db.LayerMapping()
    layers.create_full(layout, library)
    layout.copy_tree_shapes(library, mapping, layers)
copied = 0
for name in masters:
    wanted, got = tree_size(sources[name][1]), tree_size(layout.cell(name))
    if got != wanted or got[0] == 0:
        fail(f"{name} holds {got[0]} shapes and {got[1]} instances after the copy, its GDS {wanted[0]} and {wanted[1]}")
    copied += got[0]
report(f"replaced {len(masters)} masters ({sum(masters.values())} cells) by the kit's layouts, "
       f"{copied} shapes in their trees")

# Copy the top cell's pin shapes to drawing
# The DRC deck reads datatype 20 only, so a pin drawn on 16 alone is not metal to it.
pin_shapes = 0
for number in METALS.values():
    index = layout.find_layer(number, PIN)
    if index is None:
        continue
    shapes = db.Region(top.shapes(index))
    top.shapes(layout.layer(number, DRAWING)).insert(shapes)
    pin_shapes += shapes.count()
report(f"copied {pin_shapes} pin shapes from datatype {PIN} to {DRAWING}")

# Check the pin labels
labels = 0
for number in METALS.values():
    index = layout.find_layer(number, LABEL)
    if index is not None:
        labels += sum(1 for _ in top.shapes(index).each(db.Shapes.STexts))
if labels != pin_count:
    fail(f"{labels} pin labels in the top cell for {pin_count} pins of the DEF")
report(f"kept {labels} pin labels on datatype {LABEL}")

# Name the top cell
if top.name != args.top:
    report(f"top cell {top.name} renamed {args.top}")
    top.name = args.top
if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + ", ".join(cell.name for cell in layout.top_cells()))

# Write the GDS
# It is written under a temporary name and moved, so that a failed run leaves no GDS behind.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.write_context_info = False
partial = args.gds_file + ".partial"
try:
    layout.write(partial, save)
except RuntimeError as error:
    if os.path.exists(partial):
        os.remove(partial)
    fail(f"the GDS can't be written: {error}")
os.replace(partial, args.gds_file)

peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
report(f"wrote {args.gds_file}: top {args.top}, {sum(masters.values())} cells, {sum(via_uses.values())} vias, "
       f"{pin_count} pins, {time.time() - started:.1f} s, {peak_mb:.0f} MB peak")
