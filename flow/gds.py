# Stream-out of dda_chip: DEF and the kit's cell layouts, seal ring and fill

import json
import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill as fill_script  # noqa: E402


def fail(message):
    print(f"[ERROR GDS] {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


start = time.time()
def_file = argument("def")
facts_file = argument("facts")
seal_file = argument("seal")
lyt_file = argument("lyt")
map_file = argument("map")
lef_files = argument("lefs", "").split()
gds_files = argument("gds").split()
top_name = argument("top")
output = argument("output")
with_fill = argument("fill", "1") != "0"
workers = int(argument("workers", "1"))
with open(facts_file) as file:
    facts = json.load(file)

# DEF with the LEFs that the database was made with
# The LEFs are named in full here. The kit's technology file would read
# them from the DEF's folder, and a DEF in any other folder would then lose
# every via defined in the technology LEF.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = not lef_files
via_prefix = lefdef.via_cellname_prefix

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no cell {top_name}")
print(f"read {def_file} in {time.time() - start:.0f} s")

# Kit's cell layouts
# Each library cell from the LEFs is emptied and then takes the cell of
# the same name from the kit's GDS.
library_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
        library_cells.add(cell.name)
for path in gds_files:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in library_cells if layout.cell(name).is_empty())
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:20])}")
print(f"merged {len(library_cells)} library cells from {len(gds_files)} files")

# Cut count against the database
# The map gives each cut layer's GDS number. Cuts of the design's own
# wiring lie in the via cells and in the top cell.
cut_layers = {}
with open(map_file) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "VIA":
            cut_layers[fields[0]] = layout.layer(int(fields[2]), int(fields[3]))
        elif len(fields) == 4 and fields[0] == "DIEAREA":
            die_layer = layout.layer(int(fields[2]), int(fields[3]))

expected = facts["cuts"]
found = {name: top.shapes(index).size() for name, index in cut_layers.items()}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(via_prefix):
        for name, index in cut_layers.items():
            found[name] += instance.size() * cell.shapes(index).size()

mismatches = []
for name in sorted(set(expected) | {name for name, count in found.items() if count}):
    line = f"{name:8s} database {expected.get(name, 0):9d}  GDS {found.get(name, 0):9d}"
    print(line)
    if expected.get(name, 0) != found.get(name, 0):
        mismatches.append(line)
if mismatches:
    fail("the GDS lost or gained via cuts against the database:\n  " + "\n  ".join(mismatches))

# Seal ring
# The kit's script draws the ring in a cell of its own, which is placed in
# the top cell here, without the script's wrapper cell.
seal_layout = pya.Layout()
seal_layout.read(seal_file)
seal_top = seal_layout.top_cell()
seal_cells = [seal_layout.cell(index) for index in seal_top.each_child_cell()]
if len(seal_cells) != 1:
    fail(f"expected one seal ring cell in {seal_file}")
seal = layout.create_cell(seal_cells[0].name)
seal.copy_tree(seal_cells[0])
seal_trans = next(seal_top.each_inst()).trans
top.insert(pya.CellInstArray(seal.cell_index(), seal_trans))
die = pya.Region(top.shapes(die_layer)).bbox()
if seal.bbox().transformed(seal_trans) != die:
    fail(f"the seal ring {seal.bbox().transformed(seal_trans)} does not meet the die edge {die}")

if with_fill:
    fill_script.fill(layout, top, facts["masters"], facts["keepout"], seal, seal_trans, workers)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.write_context_info = False
writer.gds2_write_timestamps = False
layout.write(output, writer)
print(f"wrote {output} in {time.time() - start:.0f} s")
