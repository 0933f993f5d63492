# ==============================================================================
# settings.mk  Outline and sizes of the compact derivative, over the base's settings
# ==============================================================================

# Read after flow/settings.mk; every value not set here is the base's

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core at 65% of (981,294 um2 of macros + 530,313 um2 of cells at RTL freeze) and 1.4:1, on the row grid:
# 3,759 sites of 0.48 um by 341 rows of 3.78 um
export CORE_WIDTH        := 1804.32
export CORE_HEIGHT       := 1288.98
export CORE_MARGIN       := 10.08

# Channels between the profile rows; S3 takes what is left above the log bank
export CHANNEL_S1        := 205.0
export CHANNEL_S2        := 212.0
export ROW_GAP           := 14.0
# A corridor between the two banks of a row carries the OAM and bank control wires and the clock trunk
export CORRIDOR_WIDTH    := 46.0
export CORRIDOR_JOIN     := 20.0
export CORRIDOR_MOUTH    := 20.0
export MACRO_HALO        := 5.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export ROUTE_ADJUST_METAL2 := 0.35
export ROUTE_ADJUST_METAL3 := 0.15
export ROUTE_ADJUST_UPPER  := 0.00

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     := 0.60
# The peak and first-path anchors in the west column, less its halo
export ANCHOR_WIDTH      := 140.0
# Lane kept clear of anchored cells along the banks' west ends
export ANCHOR_LANE       := 30.0
# Half the width of the OAM read registers' anchors about the middle of each channel
export CHANNEL_ANCHOR_WIDTH := 200.0
export UTILIZATION_MIN   := 60
export UTILIZATION_MAX   := 72

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Regions of the floorplan check and the starting utilization of the outline check
export FLOORPLAN_STYLE   := compact
export START_UTILIZATION := 65
export START_CELL_AREA   := 530313

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# No rounds in the flow: each legalized every cell and rerouted so many nets that the slack fell round after
# round. The compact's ECO stage repairs the routed layout instead.
export ROUTED_REPAIR_ROUNDS := 0
