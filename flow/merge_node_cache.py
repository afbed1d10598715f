# ============================================================================
# merge_node_cache.py : top GDS with the partitions' own layouts
# ============================================================================

import re
import sys

import pya

KIT_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")

# ----------------------------------------------------------------------------
# Top from its DEF
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(layout_def, technology.load_layout_options)
top_cell = layout.cell(top)

# Abstracts read from LEF are emptied. Vias stay, since the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition is read into a layout of its own and copied cell by cell,
# shapes and instances, so that its hierarchy and names stay as in its own
# GDS. Its kit cells are the top's, and so are the kit's RAMs, which have no
# layout, and the vias that the top draws alike. Every other cell is
# copied, under the partition's name as a prefix where the top already
# holds a different cell of that name.
allowed = re.compile(empty) if empty else None


def same_cell(part, cell, other):
    """A leaf cell of the partition drawn exactly as the top's cell of that name."""
    if not cell.is_leaf() or not other.is_leaf():
        return False
    for index in part.layer_indexes():
        mine = pya.Region(cell.shapes(index))
        theirs = pya.Region(other.shapes(layout.layer(part.get_info(index))))
        if not (mine ^ theirs).is_empty():
            return False
    return True


for path in partitions.split():
    part = pya.Layout()
    part.read(path)
    part_top = part.top_cell()
    target = layout.cell(part_top.name)
    if target is None:
        print(f"merge: {part_top.name} is not placed in {top}", flush=True)
        sys.exit(1)
    if abs(part.dbu - layout.dbu) > 1e-9:
        print(f"merge: {path} has a database unit of {part.dbu}, the top {layout.dbu}", flush=True)
        sys.exit(1)

    layers = {index: layout.layer(part.get_info(index)) for index in part.layer_indexes()}
    cell_map = {}
    copied = []
    for cell in part.each_cell():
        if cell.cell_index() == part_top.cell_index():
            cell_map[cell.cell_index()] = target.cell_index()
            copied.append(cell)
        elif (KIT_CELL.match(cell.name) or (allowed and allowed.match(cell.name))) \
                and layout.has_cell(cell.name):
            cell_map[cell.cell_index()] = layout.cell(cell.name).cell_index()
        elif layout.has_cell(cell.name) and same_cell(part, cell, layout.cell(cell.name)):
            cell_map[cell.cell_index()] = layout.cell(cell.name).cell_index()
        else:
            name = cell.name
            if layout.has_cell(name):
                name = f"{part_top.name}_{name}"
            cell_map[cell.cell_index()] = layout.add_cell(name)
            copied.append(cell)

    for cell in copied:
        destination = layout.cell(cell_map[cell.cell_index()])
        for index, layer in layers.items():
            destination.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cell_map[array.cell_index]
            destination.insert(array)
    print(f"merge: {part_top.name} from {path}, {part.cells()} cells, {len(copied)} copied", flush=True)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
orphans = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
for index in orphans:
    layout.cell(index).prune_cell()

# A cell without layout is named, and the decks judge what it leaves out.
if missing:
    print(f"merge: {len(missing)} cells without layout: {' '.join(sorted(missing)[:20])}", flush=True)
print(f"merge: {len(orphans)} unused cells dropped", flush=True)
layout.write(out)
print(f"merge: wrote {out}", flush=True)
