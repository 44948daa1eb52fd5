# Trial of a metal-only change on release 1.2's spare cells
include = "signoff/csitx.limits.toml"
name = "spare_trial"
design = "designs/csitx_1_2.json"

# Layout after the change, or a broken copy with -D layout=...
[vars]
layout = "build/release_1_2/spare_trial/8_metal.def"

[files]
def = "$layout"

# Release 1.2's routed top
[frozen]
start = "build/release_1_2/eco/7_eco.def"
keep = ["base_layers"]
reason = "a metal-only change on the spare cells keeps every cell, its master and its place, and the fill"

# Released slice
[[macro]]
name = "csitx_slice"
lef = "build/base_1_0/build/slice/results/asap7/slice/base/csitx_slice.lef"
lib = { slow = "build/base_1_0/build/slice/results/asap7/slice/base/csitx_slice_slow.lib", typical = "build/base_1_0/build/slice/results/asap7/slice/base/csitx_slice_typ.lib", fast = "build/base_1_0/build/slice/results/asap7/slice/base/csitx_slice_fast.lib" }
