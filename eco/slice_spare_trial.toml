# Trial of a metal-only change on release 1.3's slice spare cells
include = "signoff/slice.limits.toml"
name = "slice_spare_trial"
design = "designs/slice_1_3.json"

# Layout after the change, or a broken copy with -D layout=...
[vars]
layout = "build/release_1_3/slice_spare_trial/8_metal.def"

[files]
def = "$layout"

# Release 1.3's routed slice
[frozen]
start = "build/release_1_3/slice/7_eco.def"
keep = ["base_layers"]
reason = "a metal-only change on the spare cells keeps every cell, its master and its place, and the fill"

# SRAM model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
