# Slice floorplan settings

# Outline
# The rows keep 1.08 um from the slice edge, where the pins and the top's wires meet.
SLICE_MARGIN = 1.08
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell awk 'BEGIN { print $(SLICE_WIDTH) - $(SLICE_MARGIN), $(SLICE_HEIGHT) - $(SLICE_MARGIN) }')

# Pins, scan swap and SRAMs
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/slice/macros.tcl
export RTLMP_ARGS = -halo_width 2 -halo_height 2
export SLICE_FIFO_INSET = 18
export SLICE_PIN_LAYER = M4
export SRAM_STACK_GAP = 1.62

# Segment port on the north edge
# Every sixth M5 track, from 1 um beside the spine-facing corner.
export SLICE_SEGMENT_LAYER = M5
export SLICE_SEGMENT_PITCH = 0.288
export SLICE_SEGMENT_START = 1.0

# Taps and keep-outs
# Rows stop 2 um short of every SRAM, and placement keeps out of a channel on the pin side.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SRAM_CHANNEL = 4

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/slice/pdn.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
