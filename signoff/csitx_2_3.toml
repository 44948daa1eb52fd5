# Transmitter sign-off of release 2.3: the ECO of release 2.1's routed top with release 2.3's RTL and testbench, and release 2.1's slice
include = ["signoff/csitx_2_3.limits.toml", "signoff/csitx_2_2_crossings.toml"]
name = "csitx_2_3"
design = "designs/csitx_2_3.json"

# Layout after the functional ECO and its rounds
# Release 2.1's routed top with release 2.3's patched cones. The reference netlist is release 2.3's RTL synthesized
# with the derivative's slice as a block.
[files]
synth = "build/release_2_3/csitx/synth.v"
def = "build/release_2_3/csitx/eco/7_eco.def"
gds = "build/release_2_3/csitx/eco/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csitx_func.sdc", "constraints/csitx.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/csitx_shift.sdc", "constraints/csitx.sdc"]
vars = { SDC_MODE = "shift" }

# Clock, reset and test pins
# They are driven like the other pins. Scan ports outside shift are loaded like them too.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros
# The kit's SRAM model ORs each write into the old word, so the project's own model stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "csitx_slice"
lef = "build/release_2_1/slice/views/csitx_slice.lef"
gds = "build/release_2_1/slice/eco/7_eco.gds"
lib = { slow = "build/release_2_1/slice/views/csitx_slice_slow.lib", typical = "build/release_2_1/slice/views/csitx_slice_typ.lib", fast = "build/release_2_1/slice/views/csitx_slice_fast.lib" }
report = "build/release_2_3/signoff_slice/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the spine's chains are stitched and the slices' passed through after global placement"

# Bump array
# Power enters on M9 through a staggered array of 16 um pads, 40 um apart on each rail. A pad shorts the
# strap under it, so each one is listed as ten points along its strap. The power grid step writes this list
# beside the layout (bumps.toml), and the floorplan check holds these points to the straps of their nets.
[power]
sources.VDD = [["M9", 32.160, 14.960], ["M9", 32.160, 16.560], ["M9", 32.160, 18.160], ["M9", 32.160, 19.760], ["M9", 32.160, 21.360], ["M9", 32.160, 22.960], ["M9", 32.160, 24.560], ["M9", 32.160, 26.160], ["M9", 32.160, 27.760], ["M9", 32.160, 29.360], ["M9", 32.160, 54.960], ["M9", 32.160, 56.560], ["M9", 32.160, 58.160], ["M9", 32.160, 59.760], ["M9", 32.160, 61.360], ["M9", 32.160, 62.960], ["M9", 32.160, 64.560], ["M9", 32.160, 66.160], ["M9", 32.160, 67.760], ["M9", 32.160, 69.360], ["M9", 32.160, 94.960], ["M9", 32.160, 96.560], ["M9", 32.160, 98.160], ["M9", 32.160, 99.760], ["M9", 32.160, 101.360], ["M9", 32.160, 102.960], ["M9", 32.160, 104.560], ["M9", 32.160, 106.160], ["M9", 32.160, 107.760], ["M9", 32.160, 109.360], ["M9", 32.160, 134.960], ["M9", 32.160, 136.560], ["M9", 32.160, 138.160], ["M9", 32.160, 139.760], ["M9", 32.160, 141.360], ["M9", 32.160, 142.960], ["M9", 32.160, 144.560], ["M9", 32.160, 146.160], ["M9", 32.160, 147.760], ["M9", 32.160, 149.360], ["M9", 32.160, 174.960], ["M9", 32.160, 176.560], ["M9", 32.160, 178.160], ["M9", 32.160, 179.760], ["M9", 32.160, 181.360], ["M9", 32.160, 182.960], ["M9", 32.160, 184.560], ["M9", 32.160, 186.160], ["M9", 32.160, 187.760], ["M9", 32.160, 189.360], ["M9", 32.160, 214.960], ["M9", 32.160, 216.560], ["M9", 32.160, 218.160], ["M9", 32.160, 219.760], ["M9", 32.160, 221.360], ["M9", 32.160, 222.960], ["M9", 32.160, 224.560], ["M9", 32.160, 226.160], ["M9", 32.160, 227.760], ["M9", 32.160, 229.360], ["M9", 32.160, 254.960], ["M9", 32.160, 256.560], ["M9", 32.160, 258.160], ["M9", 32.160, 259.760], ["M9", 32.160, 261.360], ["M9", 32.160, 262.960], ["M9", 32.160, 264.560], ["M9", 32.160, 266.160], ["M9", 32.160, 267.760], ["M9", 32.160, 269.360], ["M9", 32.160, 294.960], ["M9", 32.160, 296.560], ["M9", 32.160, 298.160], ["M9", 32.160, 299.760], ["M9", 32.160, 301.360], ["M9", 32.160, 302.960], ["M9", 32.160, 304.560], ["M9", 32.160, 306.160], ["M9", 32.160, 307.760], ["M9", 32.160, 309.360], ["M9", 72.160, 14.960], ["M9", 72.160, 16.560], ["M9", 72.160, 18.160], ["M9", 72.160, 19.760], ["M9", 72.160, 21.360], ["M9", 72.160, 22.960], ["M9", 72.160, 24.560], ["M9", 72.160, 26.160], ["M9", 72.160, 27.760], ["M9", 72.160, 29.360], ["M9", 72.160, 54.960], ["M9", 72.160, 56.560], ["M9", 72.160, 58.160], ["M9", 72.160, 59.760], ["M9", 72.160, 61.360], ["M9", 72.160, 62.960], ["M9", 72.160, 64.560], ["M9", 72.160, 66.160], ["M9", 72.160, 67.760], ["M9", 72.160, 69.360], ["M9", 72.160, 94.960], ["M9", 72.160, 96.560], ["M9", 72.160, 98.160], ["M9", 72.160, 99.760], ["M9", 72.160, 101.360], ["M9", 72.160, 102.960], ["M9", 72.160, 104.560], ["M9", 72.160, 106.160], ["M9", 72.160, 107.760], ["M9", 72.160, 109.360], ["M9", 72.160, 134.960], ["M9", 72.160, 136.560], ["M9", 72.160, 138.160], ["M9", 72.160, 139.760], ["M9", 72.160, 141.360], ["M9", 72.160, 142.960], ["M9", 72.160, 144.560], ["M9", 72.160, 146.160], ["M9", 72.160, 147.760], ["M9", 72.160, 149.360], ["M9", 72.160, 174.960], ["M9", 72.160, 176.560], ["M9", 72.160, 178.160], ["M9", 72.160, 179.760], ["M9", 72.160, 181.360], ["M9", 72.160, 182.960], ["M9", 72.160, 184.560], ["M9", 72.160, 186.160], ["M9", 72.160, 187.760], ["M9", 72.160, 189.360], ["M9", 72.160, 214.960], ["M9", 72.160, 216.560], ["M9", 72.160, 218.160], ["M9", 72.160, 219.760], ["M9", 72.160, 221.360], ["M9", 72.160, 222.960], ["M9", 72.160, 224.560], ["M9", 72.160, 226.160], ["M9", 72.160, 227.760], ["M9", 72.160, 229.360], ["M9", 72.160, 254.960], ["M9", 72.160, 256.560], ["M9", 72.160, 258.160], ["M9", 72.160, 259.760], ["M9", 72.160, 261.360], ["M9", 72.160, 262.960], ["M9", 72.160, 264.560], ["M9", 72.160, 266.160], ["M9", 72.160, 267.760], ["M9", 72.160, 269.360], ["M9", 72.160, 294.960], ["M9", 72.160, 296.560], ["M9", 72.160, 298.160], ["M9", 72.160, 299.760], ["M9", 72.160, 301.360], ["M9", 72.160, 302.960], ["M9", 72.160, 304.560], ["M9", 72.160, 306.160], ["M9", 72.160, 307.760], ["M9", 72.160, 309.360], ["M9", 112.160, 14.960], ["M9", 112.160, 16.560], ["M9", 112.160, 18.160], ["M9", 112.160, 19.760], ["M9", 112.160, 21.360], ["M9", 112.160, 22.960], ["M9", 112.160, 24.560], ["M9", 112.160, 26.160], ["M9", 112.160, 27.760], ["M9", 112.160, 29.360], ["M9", 112.160, 54.960], ["M9", 112.160, 56.560], ["M9", 112.160, 58.160], ["M9", 112.160, 59.760], ["M9", 112.160, 61.360], ["M9", 112.160, 62.960], ["M9", 112.160, 64.560], ["M9", 112.160, 66.160], ["M9", 112.160, 67.760], ["M9", 112.160, 69.360], ["M9", 112.160, 94.960], ["M9", 112.160, 96.560], ["M9", 112.160, 98.160], ["M9", 112.160, 99.760], ["M9", 112.160, 101.360], ["M9", 112.160, 102.960], ["M9", 112.160, 104.560], ["M9", 112.160, 106.160], ["M9", 112.160, 107.760], ["M9", 112.160, 109.360], ["M9", 112.160, 134.960], ["M9", 112.160, 136.560], ["M9", 112.160, 138.160], ["M9", 112.160, 139.760], ["M9", 112.160, 141.360], ["M9", 112.160, 142.960], ["M9", 112.160, 144.560], ["M9", 112.160, 146.160], ["M9", 112.160, 147.760], ["M9", 112.160, 149.360], ["M9", 112.160, 174.960], ["M9", 112.160, 176.560], ["M9", 112.160, 178.160], ["M9", 112.160, 179.760], ["M9", 112.160, 181.360], ["M9", 112.160, 182.960], ["M9", 112.160, 184.560], ["M9", 112.160, 186.160], ["M9", 112.160, 187.760], ["M9", 112.160, 189.360], ["M9", 112.160, 214.960], ["M9", 112.160, 216.560], ["M9", 112.160, 218.160], ["M9", 112.160, 219.760], ["M9", 112.160, 221.360], ["M9", 112.160, 222.960], ["M9", 112.160, 224.560], ["M9", 112.160, 226.160], ["M9", 112.160, 227.760], ["M9", 112.160, 229.360], ["M9", 112.160, 254.960], ["M9", 112.160, 256.560], ["M9", 112.160, 258.160], ["M9", 112.160, 259.760], ["M9", 112.160, 261.360], ["M9", 112.160, 262.960], ["M9", 112.160, 264.560], ["M9", 112.160, 266.160], ["M9", 112.160, 267.760], ["M9", 112.160, 269.360], ["M9", 112.160, 294.960], ["M9", 112.160, 296.560], ["M9", 112.160, 298.160], ["M9", 112.160, 299.760], ["M9", 112.160, 301.360], ["M9", 112.160, 302.960], ["M9", 112.160, 304.560], ["M9", 112.160, 306.160], ["M9", 112.160, 307.760], ["M9", 112.160, 309.360]]
sources.VSS = [["M9", 12.160, 34.960], ["M9", 12.160, 36.560], ["M9", 12.160, 38.160], ["M9", 12.160, 39.760], ["M9", 12.160, 41.360], ["M9", 12.160, 42.960], ["M9", 12.160, 44.560], ["M9", 12.160, 46.160], ["M9", 12.160, 47.760], ["M9", 12.160, 49.360], ["M9", 12.160, 74.960], ["M9", 12.160, 76.560], ["M9", 12.160, 78.160], ["M9", 12.160, 79.760], ["M9", 12.160, 81.360], ["M9", 12.160, 82.960], ["M9", 12.160, 84.560], ["M9", 12.160, 86.160], ["M9", 12.160, 87.760], ["M9", 12.160, 89.360], ["M9", 12.160, 114.960], ["M9", 12.160, 116.560], ["M9", 12.160, 118.160], ["M9", 12.160, 119.760], ["M9", 12.160, 121.360], ["M9", 12.160, 122.960], ["M9", 12.160, 124.560], ["M9", 12.160, 126.160], ["M9", 12.160, 127.760], ["M9", 12.160, 129.360], ["M9", 12.160, 154.960], ["M9", 12.160, 156.560], ["M9", 12.160, 158.160], ["M9", 12.160, 159.760], ["M9", 12.160, 161.360], ["M9", 12.160, 162.960], ["M9", 12.160, 164.560], ["M9", 12.160, 166.160], ["M9", 12.160, 167.760], ["M9", 12.160, 169.360], ["M9", 12.160, 194.960], ["M9", 12.160, 196.560], ["M9", 12.160, 198.160], ["M9", 12.160, 199.760], ["M9", 12.160, 201.360], ["M9", 12.160, 202.960], ["M9", 12.160, 204.560], ["M9", 12.160, 206.160], ["M9", 12.160, 207.760], ["M9", 12.160, 209.360], ["M9", 12.160, 234.960], ["M9", 12.160, 236.560], ["M9", 12.160, 238.160], ["M9", 12.160, 239.760], ["M9", 12.160, 241.360], ["M9", 12.160, 242.960], ["M9", 12.160, 244.560], ["M9", 12.160, 246.160], ["M9", 12.160, 247.760], ["M9", 12.160, 249.360], ["M9", 12.160, 274.960], ["M9", 12.160, 276.560], ["M9", 12.160, 278.160], ["M9", 12.160, 279.760], ["M9", 12.160, 281.360], ["M9", 12.160, 282.960], ["M9", 12.160, 284.560], ["M9", 12.160, 286.160], ["M9", 12.160, 287.760], ["M9", 12.160, 289.360], ["M9", 52.160, 34.960], ["M9", 52.160, 36.560], ["M9", 52.160, 38.160], ["M9", 52.160, 39.760], ["M9", 52.160, 41.360], ["M9", 52.160, 42.960], ["M9", 52.160, 44.560], ["M9", 52.160, 46.160], ["M9", 52.160, 47.760], ["M9", 52.160, 49.360], ["M9", 52.160, 74.960], ["M9", 52.160, 76.560], ["M9", 52.160, 78.160], ["M9", 52.160, 79.760], ["M9", 52.160, 81.360], ["M9", 52.160, 82.960], ["M9", 52.160, 84.560], ["M9", 52.160, 86.160], ["M9", 52.160, 87.760], ["M9", 52.160, 89.360], ["M9", 52.160, 114.960], ["M9", 52.160, 116.560], ["M9", 52.160, 118.160], ["M9", 52.160, 119.760], ["M9", 52.160, 121.360], ["M9", 52.160, 122.960], ["M9", 52.160, 124.560], ["M9", 52.160, 126.160], ["M9", 52.160, 127.760], ["M9", 52.160, 129.360], ["M9", 52.160, 154.960], ["M9", 52.160, 156.560], ["M9", 52.160, 158.160], ["M9", 52.160, 159.760], ["M9", 52.160, 161.360], ["M9", 52.160, 162.960], ["M9", 52.160, 164.560], ["M9", 52.160, 166.160], ["M9", 52.160, 167.760], ["M9", 52.160, 169.360], ["M9", 52.160, 194.960], ["M9", 52.160, 196.560], ["M9", 52.160, 198.160], ["M9", 52.160, 199.760], ["M9", 52.160, 201.360], ["M9", 52.160, 202.960], ["M9", 52.160, 204.560], ["M9", 52.160, 206.160], ["M9", 52.160, 207.760], ["M9", 52.160, 209.360], ["M9", 52.160, 234.960], ["M9", 52.160, 236.560], ["M9", 52.160, 238.160], ["M9", 52.160, 239.760], ["M9", 52.160, 241.360], ["M9", 52.160, 242.960], ["M9", 52.160, 244.560], ["M9", 52.160, 246.160], ["M9", 52.160, 247.760], ["M9", 52.160, 249.360], ["M9", 52.160, 274.960], ["M9", 52.160, 276.560], ["M9", 52.160, 278.160], ["M9", 52.160, 279.760], ["M9", 52.160, 281.360], ["M9", 52.160, 282.960], ["M9", 52.160, 284.560], ["M9", 52.160, 286.160], ["M9", 52.160, 287.760], ["M9", 52.160, 289.360], ["M9", 92.160, 34.960], ["M9", 92.160, 36.560], ["M9", 92.160, 38.160], ["M9", 92.160, 39.760], ["M9", 92.160, 41.360], ["M9", 92.160, 42.960], ["M9", 92.160, 44.560], ["M9", 92.160, 46.160], ["M9", 92.160, 47.760], ["M9", 92.160, 49.360], ["M9", 92.160, 74.960], ["M9", 92.160, 76.560], ["M9", 92.160, 78.160], ["M9", 92.160, 79.760], ["M9", 92.160, 81.360], ["M9", 92.160, 82.960], ["M9", 92.160, 84.560], ["M9", 92.160, 86.160], ["M9", 92.160, 87.760], ["M9", 92.160, 89.360], ["M9", 92.160, 114.960], ["M9", 92.160, 116.560], ["M9", 92.160, 118.160], ["M9", 92.160, 119.760], ["M9", 92.160, 121.360], ["M9", 92.160, 122.960], ["M9", 92.160, 124.560], ["M9", 92.160, 126.160], ["M9", 92.160, 127.760], ["M9", 92.160, 129.360], ["M9", 92.160, 154.960], ["M9", 92.160, 156.560], ["M9", 92.160, 158.160], ["M9", 92.160, 159.760], ["M9", 92.160, 161.360], ["M9", 92.160, 162.960], ["M9", 92.160, 164.560], ["M9", 92.160, 166.160], ["M9", 92.160, 167.760], ["M9", 92.160, 169.360], ["M9", 92.160, 194.960], ["M9", 92.160, 196.560], ["M9", 92.160, 198.160], ["M9", 92.160, 199.760], ["M9", 92.160, 201.360], ["M9", 92.160, 202.960], ["M9", 92.160, 204.560], ["M9", 92.160, 206.160], ["M9", 92.160, 207.760], ["M9", 92.160, 209.360], ["M9", 92.160, 234.960], ["M9", 92.160, 236.560], ["M9", 92.160, 238.160], ["M9", 92.160, 239.760], ["M9", 92.160, 241.360], ["M9", 92.160, 242.960], ["M9", 92.160, 244.560], ["M9", 92.160, 246.160], ["M9", 92.160, 247.760], ["M9", 92.160, 249.360], ["M9", 92.160, 274.960], ["M9", 92.160, 276.560], ["M9", 92.160, 278.160], ["M9", 92.160, 279.760], ["M9", 92.160, 281.360], ["M9", 92.160, 282.960], ["M9", 92.160, 284.560], ["M9", 92.160, 286.160], ["M9", 92.160, 287.760], ["M9", 92.160, 289.360], ["M9", 132.160, 34.960], ["M9", 132.160, 36.560], ["M9", 132.160, 38.160], ["M9", 132.160, 39.760], ["M9", 132.160, 41.360], ["M9", 132.160, 42.960], ["M9", 132.160, 44.560], ["M9", 132.160, 46.160], ["M9", 132.160, 47.760], ["M9", 132.160, 49.360], ["M9", 132.160, 74.960], ["M9", 132.160, 76.560], ["M9", 132.160, 78.160], ["M9", 132.160, 79.760], ["M9", 132.160, 81.360], ["M9", 132.160, 82.960], ["M9", 132.160, 84.560], ["M9", 132.160, 86.160], ["M9", 132.160, 87.760], ["M9", 132.160, 89.360], ["M9", 132.160, 114.960], ["M9", 132.160, 116.560], ["M9", 132.160, 118.160], ["M9", 132.160, 119.760], ["M9", 132.160, 121.360], ["M9", 132.160, 122.960], ["M9", 132.160, 124.560], ["M9", 132.160, 126.160], ["M9", 132.160, 127.760], ["M9", 132.160, 129.360], ["M9", 132.160, 154.960], ["M9", 132.160, 156.560], ["M9", 132.160, 158.160], ["M9", 132.160, 159.760], ["M9", 132.160, 161.360], ["M9", 132.160, 162.960], ["M9", 132.160, 164.560], ["M9", 132.160, 166.160], ["M9", 132.160, 167.760], ["M9", 132.160, 169.360], ["M9", 132.160, 194.960], ["M9", 132.160, 196.560], ["M9", 132.160, 198.160], ["M9", 132.160, 199.760], ["M9", 132.160, 201.360], ["M9", 132.160, 202.960], ["M9", 132.160, 204.560], ["M9", 132.160, 206.160], ["M9", 132.160, 207.760], ["M9", 132.160, 209.360], ["M9", 132.160, 234.960], ["M9", 132.160, 236.560], ["M9", 132.160, 238.160], ["M9", 132.160, 239.760], ["M9", 132.160, 241.360], ["M9", 132.160, 242.960], ["M9", 132.160, 244.560], ["M9", 132.160, 246.160], ["M9", 132.160, 247.760], ["M9", 132.160, 249.360], ["M9", 132.160, 274.960], ["M9", 132.160, 276.560], ["M9", 132.160, 278.160], ["M9", 132.160, 279.760], ["M9", 132.160, 281.360], ["M9", 132.160, 282.960], ["M9", 132.160, 284.560], ["M9", 132.160, 286.160], ["M9", 132.160, 287.760], ["M9", 132.160, 289.360]]

# Register write data
# No register has a writable bit above bit 13, so the upper write data bits are never read.
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 14 bits (BUDGET and LOWER), so reg_wdata[31:14] are ignored as the interface specification states"
