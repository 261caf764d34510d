# Bikaner-IDX lane partition, from the specification
kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# Outline at RTL freeze: 161.784 x 99.36 um, sized for 54% routed utilization
[[goal]]
figure = "die_area_um2"
max = 16075
