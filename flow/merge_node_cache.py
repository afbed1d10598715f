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
# Each partition is read into a layout of its own. Its kit cells are mapped
# onto the top's, with their shapes dropped first so that they are not
# doubled, and so are the kit's RAMs, which have no layout. Every other
# cell (the partition and its vias) is copied, under the partition's name
# as a prefix where the top already holds a cell of that name.
allowed = re.compile(empty) if empty else None

for path in partitions.split():
    part = pya.Layout()
    part.read(path)
    part_top = part.top_cell()
    target = layout.cell(part_top.name)
    if target is None:
        print(f"merge: {part_top.name} is not placed in {top}", flush=True)
        sys.exit(1)

    mapping = pya.CellMapping()
    for cell in part.each_cell():
        if cell.cell_index() == part_top.cell_index():
            mapping.map(cell.cell_index(), target.cell_index())
        elif (KIT_CELL.match(cell.name) or (allowed and allowed.match(cell.name))) \
                and layout.has_cell(cell.name):
            cell.clear_shapes()
            mapping.map(cell.cell_index(), layout.cell(cell.name).cell_index())
        else:
            name = cell.name
            if layout.has_cell(name):
                name = f"{part_top.name}_{name}"
            mapping.map(cell.cell_index(), layout.add_cell(name))
    target.copy_tree_shapes(part_top, mapping)
    print(f"merge: {part_top.name} from {path}, {part.cells()} cells")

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
