# GDS of a routed block from its DEF and the kit's cell layouts, cells kept as instances
#   klayout -zz -r flow/gds.py -rd def=IN.def -rd out=OUT.gds -rd lyt=KIT.lyt
#           -rd lefs="TECH.lef CELLS.lef .." -rd layouts="CELLS.gds .." -rd black_boxes="MACRO .."
import sys

import pya

lef_files = [path for path in lefs.split() if path]
layout_files = [path for path in layouts.split() if path]
boxes = set(black_boxes.split())

# DEF with the kit's layer map; the LEF paths are given whole, since the
# technology file counts its own from the DEF's folder and would drop the vias.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
# Masters come in as empty cells, to be filled from the kit's layouts below.
# Without their LEF pins a macro that has no layout stays a black box, and the
# placement blockages stay out of the mask layers.
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# cell layouts merged by name
for path in layout_files:
    layout.read(path)

# only the design stays a top cell
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# every placed master drawn, but the black boxes
used = set()
for index in top.called_cells():
    used.add(index)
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
