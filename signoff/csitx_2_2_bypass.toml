# Crossings of the top placed without the floorplan's rebuild of the reset bypass
# The top is synthesized from release 2.2's RTL (-D source=2_2) or release 2.1's (-D source=2_1), placed with
# release 2.1's slice views, and checked for crossings alone. make release22-bypass-check runs both.
include = ["signoff/csitx_2_2.limits.toml", "signoff/csitx_2_2_crossings.toml"]
name = "csitx_2_2_bypass_$source"
design = "designs/csitx_$source.json"

[vars]
source = "2_2"

[files]
synth = "build/release_2_2/bypass_$source/csitx/synth.v"
def = "build/release_2_2/bypass_$source/csitx/3_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csitx_func.sdc", "constraints/csitx.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/csitx_shift.sdc", "constraints/csitx.sdc"]
vars = { SDC_MODE = "shift" }

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "csitx_slice"
lef = "build/release_2_1/slice/views/csitx_slice.lef"
lib = { slow = "build/release_2_1/slice/views/csitx_slice_slow.lib", typical = "build/release_2_1/slice/views/csitx_slice_typ.lib", fast = "build/release_2_1/slice/views/csitx_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the spine's chains are stitched and the slices' passed through after global placement"
