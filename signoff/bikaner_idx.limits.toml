# Bikaner-IDX top level, from the specification
kind = "block"
kit = "asap7"
cells = 26000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_latency_cycles"
max = 26

[[goal]]
figure = "bench_fullkey_visits_per_kvisit"
min = 15
max = 19.9

# Outline at RTL freeze: 419.472 x 262.17 um (ratio 1.6), four lanes with 10 um channels
[[goal]]
figure = "die_area_um2"
max = 109973
