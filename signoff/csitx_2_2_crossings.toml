# Crossings of the assembled block
# Shared by release 2.2's sign-off and the placement check of the reset bypass.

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

# Register reset in the core and PPI domains
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset.u_stage2"]
to = ["u_reg_reset_core.*", "u_reg_reset_ppi.*"]
reason = "the register domain's synchronized reset, a level held for the whole reset, seen in the core domain to clear the core's set with a core reset and the core status crossing's source side, and in the PPI domain to clear the PPI status crossing's source side"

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

# Frame Ends taken by the PHY
[[crossing]]
scheme = "synchroniser"
from = ["u_restart.frame_end_gray"]
reason = "two-bit Gray count of the Frame Ends that the PHY takes, one bit changing a step, cleared only in the restart while the core holds the merge in reset"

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
