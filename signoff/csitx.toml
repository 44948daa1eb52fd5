# Transmitter sign-off, spine and four slices
include = "signoff/csitx.limits.toml"
name = "csitx"
design = "designs/csitx.json"

# Layout after the ECO round
# The ECO stage runs on every routed top, and writes the database that is handed off.
[files]
synth = "build/csitx/synth.v"
def = "build/csitx/eco/7_eco.def"
gds = "build/csitx/eco/7_eco.gds"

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
lef = "build/slice/results/asap7/slice/base/csitx_slice.lef"
gds = "build/slice/results/asap7/slice/base/6_final.gds"
lib = { slow = "build/slice/results/asap7/slice/base/csitx_slice_slow.lib", typical = "build/slice/results/asap7/slice/base/csitx_slice_typ.lib", fast = "build/slice/results/asap7/slice/base/csitx_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the spine's chains are stitched and the slices' passed through after global placement"

# Reset pins
# Each reset pin is asserted asynchronously and released through reset_sync. In shift the pins are held released.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ppi_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, released through reset_sync"

# Slice scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data into the slices' chains, which the SDC leaves unclocked outside shift. With scan_en at 0 every scan flop behind these pins takes its functional input, so the data is never captured"

# Configuration commit
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request"]
reason = "commit request from the register side, a level held until the core's acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.active_valid"]
reason = "commit acknowledge and the core's set-valid flag, levels read on the register side"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.holding"]
reason = "the holding register loads only while the handshake is idle, and the core copies it when its request synchroniser shows a request not yet acknowledged"

# Block enable
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable"]
reason = "CONTROL.enable, a level that takes effect in the core without a commit"

# Link restart
[[crossing]]
scheme = "synchroniser"
from = ["u_restart.core_request", "u_restart.ppi_request", "u_restart.done"]
reason = "restart request of either side and the PPI side's done, levels held until the other side answers"

# Packet FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_fifo.write_gray", "u_packet_fifo.read_gray"]
reason = "Gray-coded pointers that change one bit a step, cleared only in the restart while the other side waits"

[[crossing]]
scheme = "qualified"
from = ["u_packet_fifo.g_entry*.value"]
reason = "the PPI side reads an entry only below the write pointer that its synchronisers show, and that pointer passes the entry only after the entry is written"

# Status events
[[crossing]]
scheme = "synchroniser"
from = ["u_core_events.request", "u_core_events.acknowledge", "u_ppi_events.request", "u_ppi_events.acknowledge"]
reason = "event transfer request and acknowledge, toggles held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_core_events.held_flags", "u_core_events.held_counts", "u_ppi_events.held_flags", "u_ppi_events.held_counts"]
reason = "held events change only at a launch, once the last transfer is acknowledged, and the register side takes them when its request synchroniser shows a new toggle"

# Bump array
# Power enters on M9, one bump every 40 um along each strap. The power grid step writes this list beside the
# layout (bumps.toml), and the floorplan check holds these points to the straps of their nets.
[power]
sources.VDD = [["M9", 32.160, 62.160], ["M9", 32.160, 102.160], ["M9", 32.160, 142.160], ["M9", 32.160, 182.160], ["M9", 32.160, 222.160], ["M9", 32.160, 262.160], ["M9", 32.160, 302.160], ["M9", 72.160, 62.160], ["M9", 72.160, 102.160], ["M9", 72.160, 142.160], ["M9", 72.160, 182.160], ["M9", 72.160, 222.160], ["M9", 72.160, 262.160], ["M9", 72.160, 302.160], ["M9", 112.160, 62.160], ["M9", 112.160, 102.160], ["M9", 112.160, 142.160], ["M9", 112.160, 182.160], ["M9", 112.160, 222.160], ["M9", 112.160, 262.160], ["M9", 112.160, 302.160], ["M9", 152.160, 62.160], ["M9", 152.160, 102.160], ["M9", 152.160, 142.160], ["M9", 152.160, 182.160], ["M9", 152.160, 222.160], ["M9", 152.160, 262.160], ["M9", 152.160, 302.160]]
sources.VSS = [["M9", 12.160, 22.160], ["M9", 12.160, 62.160], ["M9", 12.160, 102.160], ["M9", 12.160, 142.160], ["M9", 12.160, 182.160], ["M9", 12.160, 222.160], ["M9", 12.160, 262.160], ["M9", 12.160, 302.160], ["M9", 52.160, 22.160], ["M9", 52.160, 62.160], ["M9", 52.160, 102.160], ["M9", 52.160, 142.160], ["M9", 52.160, 182.160], ["M9", 52.160, 222.160], ["M9", 52.160, 262.160], ["M9", 52.160, 302.160], ["M9", 92.160, 22.160], ["M9", 92.160, 62.160], ["M9", 92.160, 102.160], ["M9", 92.160, 142.160], ["M9", 92.160, 182.160], ["M9", 92.160, 222.160], ["M9", 92.160, 262.160], ["M9", 92.160, 302.160], ["M9", 132.160, 22.160], ["M9", 132.160, 62.160], ["M9", 132.160, 102.160], ["M9", 132.160, 142.160], ["M9", 132.160, 182.160], ["M9", 132.160, 222.160], ["M9", 132.160, 262.160], ["M9", 132.160, 302.160]]
