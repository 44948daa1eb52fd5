# Compact derivative settings

# Slice outline
# 66.96 x 134.19 um (8,985 um2), 1,240 sites by 497 rows. The core keeps the released 1.08 um margin, so it is
# 132.03 um tall and the column of three line buffers (129.24 um with its gaps) still stands on the east edge.
export SLICE_WIDTH = 66.96
export SLICE_HEIGHT = 134.19

# Top band
# The band grows by 3 um, so that its cells fill it as densely as in the released top, which is 15 um wider.
export CSITX_BAND = 31

# Spare cells
# As in releases 1.2 and 1.3: the slice's by the context store, coder and packer, the top's in the band and the
# channels, each placed on the routed level ahead of its ECO rounds.
SPARES_slice = SPARE_REGIONS="context u_context.* coder u_coder.* packer u_packer.*" SPARE_PERCENT=2.0
SPARES_csitx = SPARE_PERCENT=2.5

# Slice views
# The top is laid out against the slice's views after its spare and ECO stages, which are the ones handed off.
VIEWS_AFTER_ECO = 1

# Checks
CSITX_CHECK_SIGNOFF = $(PROJECT_DIR)/signoff/csitx_compact.toml
TARGET_SLICE_LIMITS = $(PROJECT_DIR)/signoff/slice_compact.limits.toml
TARGET_TOP_LIMITS = $(PROJECT_DIR)/signoff/csitx_compact.limits.toml
