# GDS of a level: the final DEF with the layouts of its cells

import os
import sys

import pya


# KLayout drops the message and status of sys.exit: print, then leave with 1
def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def read_def(path, tech, lefs):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names LEF and map files relative to the DEF's folder: give them in full.
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.map_file = tech.rsplit("/", 1)[0] + "/" + config.map_file.rsplit("/", 1)[-1]
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def shapes_of(layout, cell):
    info = layout.get_info
    return sorted(
        (info(layer).layer, info(layer).datatype, cell.shapes(layer).size(), str(cell.bbox_per_layer(layer)))
        for layer in layout.layer_indexes()
        if not cell.shapes(layer).is_empty()
    )


layout = read_def(def_file, tech, lefs.split())
main = layout.cell(top)
if main is None:
    fail(f"no cell {top} in the DEF")

# Cells from LEF become placeholders for their layouts; vias stay as the DEF made them
vias = {}
for cell in layout.each_cell():
    if cell.cell_index() == main.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias[cell.name] = shapes_of(layout, cell)
        continue
    cell.clear()
    cell.ghost_cell = True

# Kit layouts first, then the blocks; a cell that is already drawn keeps its layout.
# The kit's SRAM layouts hold a few empty placeholder cells of their own.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
placeholders = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    placeholders |= {cell.name for cell in library.each_cell() if cell.is_empty()}
    layout.read(path, options)
    print(f"gds: read {path}")

# A block's via of the same name must be the same via
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name in vias and shapes_of(block, cell) != vias[cell.name]:
            fail(f"via {cell.name} of {path} differs from the level's own")
    layout.read(path, options)
    print(f"gds: read block {path}")

# Keep the top's tree alone, and find cells with no layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(main)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in placeholders]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

result.write(out)
print(f"gds: wrote {out} with {result.cells()} cells")
