# GDS merge

import sys

import pya

top_name = top
lef_files = lefs.split()
library_files = libraries.split()
block_files = blocks.split() if "blocks" in globals() else []

# Read the routed DEF with the views it was made with
# Via cells get the level's name in front, so that a block's vias never merge with the top's own.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False
config.via_cellname_prefix = f"{top_name}_VIA_"
layout = pya.Layout()
print(f"gds: reading {layout_def}", flush=True)
layout.read(layout_def, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# Empty the cells that the DEF took from LEF
drawn = set()
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith(config.via_cellname_prefix):
        continue
    cell.clear()
    drawn.add(cell.name)

# Merge the blocks' own GDS
for path in block_files:
    print(f"gds: merging block {path}", flush=True)
    layout.read(path)

# Fill every cell that is still empty from the libraries
# A cell that a block already brought keeps that one drawing.
for path in library_files:
    print(f"gds: merging library {path}", flush=True)
    library = pya.Layout()
    library.read(path)
    for name in sorted(drawn):
        target = layout.cell(name)
        source = library.cell(name)
        if source is None or not target.is_empty():
            continue
        if source.child_cells():
            target.copy_tree(source)
        else:
            target.copy_shapes(source)

# Fail on a cell that no GDS drew
empty = sorted(name for name in drawn if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

# Keep only what the design uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top_cell)

# Write without dates, so that one layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"gds: wrote {out} with {merged.cells()} cells", flush=True)
