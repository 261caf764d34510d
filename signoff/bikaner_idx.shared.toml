# Settings of the top that the base and the ECO revision share
design = "designs/bikaner_idx.json"
patience = 3

# clk_reg is made from clk by the chip's clock generator, so their edges are aligned
related_clocks = [["clk", "clk_reg"]]

# Scan chains in both modes: 0.5 ns outside for the core chains, more for chain 8 on clk_reg
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# In scan shift the functional ports keep the budgets of functional mode or more
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Every port is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "idx_lane"
lef = "build/idx_lane/views/idx_lane.lef"
gds = "build/idx_lane/final.gds"
lib = { slow = "build/idx_lane/views/idx_lane_SS.lib", typical = "build/idx_lane/views/idx_lane_TT.lib", fast = "build/idx_lane/views/idx_lane_FF.lib" }

# Registers are 32-bit words, and the interface ignores address bits 1:0
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "the configuration port's registers are 32-bit words, and address bits 1:0 are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "reset pins, each synchronized into its own domain and the core domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Power over the counted part of the workload run, which excludes the loading of the trees
# and the build-up from an idle engine
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
