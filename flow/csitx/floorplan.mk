# Top floorplan settings

# Outline
# Two columns of slices with a channel between them, two rows with a channel between them, and a band on top
# for the merge, packetizer, registers and crossings. The die comes out about twice as tall as wide.
export CSITX_MARGIN = 2.16
export CSITX_CHANNEL = 10
export CSITX_BAND = 28
CSITX_WIDTH = $(shell awk 'BEGIN { print 2 * $(CSITX_MARGIN) + 2 * $(SLICE_WIDTH) + $(CSITX_CHANNEL) }')
CSITX_HEIGHT = $(shell awk 'BEGIN { print 2 * $(CSITX_MARGIN) + 2 * $(SLICE_HEIGHT) + $(CSITX_CHANNEL) + $(CSITX_BAND) }')
export DIE_AREA = 0 0 $(CSITX_WIDTH) $(CSITX_HEIGHT)
export CORE_AREA = $(CSITX_MARGIN) $(CSITX_MARGIN) $(shell awk 'BEGIN { print $(CSITX_WIDTH) - $(CSITX_MARGIN), $(CSITX_HEIGHT) - $(CSITX_MARGIN) }')

# Pins, scan swap and slices
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/csitx/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/csitx/macros.tcl
export RTLMP_ARGS = -halo_width 1 -halo_height 1
export CSITX_PIN_LAYER = M5

# Taps and keep-outs
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
# Bumps feed M9 at this pitch in both directions, on alternate straps for VDD and VSS, with the VSS rows
# half a pitch above the VDD rows. Each bump lands on a square pad of BUMP_PAD.
export PDN_TCL = $(PROJECT_DIR)/flow/csitx/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/csitx/bumps.tcl
export BUMP_PITCH = 40
export BUMP_PAD = 16

# Layers
# Signals may cross the slices only on M7, which their views leave free.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
