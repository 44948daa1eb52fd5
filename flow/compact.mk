# Compact derivative settings

# Slice outline
# 66.96 x 134.19 um (8,985 um2), 1,240 sites by 497 rows. The core keeps the released 1.08 um margin, so it is
# 132.03 um tall and the column of three line buffers (129.24 um with its gaps) still stands on the east edge.
export SLICE_WIDTH = 66.96
export SLICE_HEIGHT = 134.19

# Partition constraints
# The derivative's own set, from its flat timing. It was rebudgeted twice, the first change replaced after its
# layout, and the top's seg_step pads below cover what the second left short. The released set stays as it is.
SLICE_SDC = $(PROJECT_DIR)/constraints/slice_compact.sdc
HANDOFF_BUDGET_BEFORE = $(PROJECT_DIR)/constraints/budget_compact_before.rst
HANDOFF_BUDGET_AFTER = $(PROJECT_DIR)/constraints/budget_compact_after.rst

# Spare cells
# As in releases 1.2 and 1.3: the slice's by the context store, coder and packer, the top's in the band and the
# channels, each placed on the routed level ahead of its ECO rounds.
SPARES_slice = SPARE_REGIONS="context u_context.* coder u_coder.* packer u_packer.*" SPARE_PERCENT=2.0
SPARES_csitx = SPARE_PERCENT=2.5

# Slice views
# The top is laid out against the slice's views after its spare and ECO stages, which are the ones handed off.
VIEWS_AFTER_ECO = 1

# Checks
# The routed slice is held to the planned 66% of its core, and the placed slice, before the tree and the repairs,
# to 60% to 70%.
CSITX_CHECK_SIGNOFF = $(PROJECT_DIR)/signoff/csitx_compact.toml
TARGET_ARGS = --utilization 66
CHECK_FLOORPLAN_ARGS_slice = --utilization 60 70
TARGET_SLICE_LIMITS = $(PROJECT_DIR)/signoff/slice_compact.limits.toml
TARGET_TOP_LIMITS = $(PROJECT_DIR)/signoff/csitx_compact.limits.toml

# Slice setup margin
# Flat timing of the assembled block reads the slice's own paths worse than the slice alone, since clock
# reconvergence is credited differently and the timer adds delay where a full adder's inputs switch together. On the
# first compact slice the gap was 28 ps (+24.6 ps alone, -3.8 ps flat), so its flow repairs setup with 40 ps in hand.
ifeq ($(DESIGN_NAME),csitx_slice)
export SETUP_SLACK_MARGIN = 40
endif

# Slice hold floor
# Flat timing reads hold inside the slice 4 to 6 ps worse than the slice alone, so the slice's ECO rounds repair hold
# up to 9 ps, as in release 1.3.
ECO_ARGS_slice = ECO_HOLD_FLOOR=9

# Top segment step reports
# The top's paths from a slice's seg_step to the merge are short, and on the layout before this stage the top's side
# of their hold budget fell 2 ps short in u_slice0 and u_slice2 (constraints/budget_compact_after.rst). The top's ECO
# stage gives each such net one buffer after the slice pin.
ECO_ARGS_csitx = ECO_PAD_PINS="u_slice*/seg_step*" ECO_PAD_CELL=BUFx2_ASAP7_75t_R

# Top reset bypasses
# Synthesis of release 1.3's top builds the core reset's test bypass with a consensus term, which the sign-off
# crossing check follows as a path of the raw reset, so the floorplan rebuilds it as a plain multiplexer.
ifeq ($(DESIGN_NAME),csitx)
export CSITX_PLAIN_RESET_BYPASS = 1
endif

# Top power grid
# The channel between the rows keeps one M6 pair where it would hold two, as released, at this height.
export CSITX_ROW_CHANNEL_M6 = centre

# Top global route
# Release 1.0's top ended its global route with no edge over capacity in 30 rounds. The compact top was still
# clearing its last edges where the central channel leaves the crossing then, so it gets twice as many, and the
# router keeps a tenth of M7 for detailed routing instead of a quarter (12 edges over capacity on one placement
# became 1).
ifeq ($(DESIGN_NAME),csitx)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/csitx/fastroute.tcl
export CSITX_M7_ADJUSTMENT = 0.1
endif

# Slice layout in the top's GDS
ifeq ($(DESIGN_NAME),csitx)
export ADDITIONAL_GDS = $(BUILD_DIR)/slice/eco/7_eco.gds
endif
