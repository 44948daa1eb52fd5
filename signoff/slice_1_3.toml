# Encoder slice sign-off of release 1.3, the SRAM clock gates and spare cells applied by ECO to the routed slice of
# release 1.0
include = "signoff/slice.limits.toml"
name = "slice_1_3"
design = "designs/slice_1_3.json"

[files]
synth = "build/slice_1_3/synth.v"
def = "build/release_1_3/slice/7_eco.def"
gds = "build/release_1_3/slice/7_eco.gds"

# Release 1.0's routed slice
# Outline, pins and pin order stay as released, so the slice's abstract is unchanged for integration.
[frozen]
start = "build/base_1_0/build/slice/results/asap7/slice/base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_linebuf0.u_gate.u_icg", "u_linebuf1.u_gate.u_icg", "u_linebuf2.u_gate.u_icg", "u_fifo.u_gate.u_icg", "u_linebuf0.u_macro", "u_linebuf1.u_macro", "u_linebuf2.u_macro", "u_fifo.u_macro", "clkbuf_leaf_26_clk_core", "clkbuf_leaf_33_clk_core", "clkbuf_leaf_52_clk_core", "clkbuf_leaf_61_clk_core", "spare_*"]
reason = "release 1.3 puts a clock gate ahead of each SRAM's clock pin, fed from the input of the leaf buffer that clocked the SRAM alone, which is removed, and the spare flops join ungated leaves; nothing else of the tree may change"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]
vars = { SDC_MODE = "shift" }

# Spine ports
# 60% of the period lies outside the slice, and every port is driven and loaded as in the spine.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM model
# The kit's model ORs each write into the old word, so the project's own model stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the two chains are stitched after global placement"

# Power window
# Power is averaged over the workload's frame input alone, from the accepted frame start to the last pixel. The
# run's reset and register setup before it, and the 2.3 us in which the packets drain after it, leave the slice idle.
[power]
from_ns = 600
to_ns = 37000
