# Encoder slice sign-off of release 2.3: release 2.1's routed slice with release 2.3's testbench
include = "signoff/slice_2_3.limits.toml"
name = "slice_2_3"
design = "designs/slice_2_3.json"

# Layout after the spare stage and the ECO rounds
# Release 2.1's build, kept as routed. make check-release21-defs holds its DEF to the released hash.
[files]
synth = "build/release_2_1/slice/synth.v"
def = "build/release_2_1/slice/eco/7_eco.def"
gds = "build/release_2_1/slice/eco/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice_compact.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/slice_compact.sdc"]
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
