# GDS of the routed top from its DEF, the lane's GDS and the kit's cell layouts,
# all kept as instances
#   klayout -zz -r flow/top/gds.py -rd def_file=IN.def -rd out=OUT.gds -rd lyt=KIT.lyt
#           -rd lefs="TECH.lef CELLS.lef .." -rd blocks="LANE.gds" -rd layouts="CELLS.gds .."
#           -rd black_boxes="MACRO .."
import sys

import pya

lef_files = [path for path in lefs.split() if path]
block_files = [path for path in blocks.split() if path]
layout_files = [path for path in layouts.split() if path]
boxes = set(black_boxes.split())

# DEF with the kit's layer map and the LEF paths given whole
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# The hardened blocks' GDS fills their cells and the kit cells that they use.
for path in block_files:
    layout.read(path)


# The kit's layouts then draw every kit cell. The DEF leaves each master an
# outline shape, which made a cell that no block brought look drawn, so each
# kit cell is cleared first and takes the kit's shapes alone (the kit's cells
# are flat).
def fill_from(path):
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is None:
            continue
        target.clear_shapes()
        target.copy_shapes(cell)
        target.ghost_cell = False


for path in layout_files:
    fill_from(path)

# only the design stays a top cell
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# every placed master drawn, but the black boxes
used = set(top.called_cells())
empty = []
for index in used:
    cell = layout.cell(index)
    if cell.name in boxes:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    print(f"no layout for {len(empty)} masters: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

drawn = sorted(layout.cell(index).name for index in used if layout.cell(index).name in boxes)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_cell_properties = False
# no dates in the header, so that a rerun writes the same file
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"{design}: {len(used)} masters, black boxes {' '.join(drawn) or 'none'}, written to {out}")
