include = ["signoff/bikaner_idx.limits.toml", "flow/top/power_sources.toml", "signoff/bikaner_idx.shared.toml"]
name = "bikaner_idx-eco"

# The ECO's query and result budgets (520 and 550 ps) are in its SDC. The
# specification's limits hold the query and result ports to the base's 400 and
# 450 ps, and their entries bind first, so make eco-checks reads the ECO's own
# budgets from the SDC.

# The ECO changes no logic, so the base's netlist stands for it.
[files]
synth = "build/bikaner_idx/synth.v"
def = "build/bikaner_idx_eco/final.def"
gds = "build/bikaner_idx_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bikaner_idx_eco.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bikaner_idx.scan_shift.sdc"]

[frozen]
start = "build/bikaner_idx/final.def"
keep = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["fetch_*"]
reason = "the fetch bus moves to the south edge in its order, with new port buffers and repeaters"

# change budget: 8% of the base's 51,588 standard cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4127
