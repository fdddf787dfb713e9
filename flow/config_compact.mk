# ------------------------------------------------------------------
# config_compact.mk
# Stock flow settings of the compact derivative
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# 1.2 times as wide as tall at 55% starting utilization of the release
# 1.2 netlist (6,065.6 um2 of cells and 9,962.2 um2 of macros), with
# the core 2.16 um inside the die: 592 rows and 3,552 sites, fixed for
# the derivative
export DIE_AREA                = 0 0 191.808 159.840
export CORE_AREA               = 2.16 2.16 189.648 157.680
export CORE_TARGET_UTILIZATION = 55

# The estimate column stands against the sector buffers, their
# keep-outs meeting, so the cut of the width falls on the lane strip
# alone
export ESTIMATE_COLUMN_GAP = 4.32

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# The syndrome rows are fenced as the band through the middle of the
# lane strip, as in the 1.2 GHz grade, with the same fill and pin
# channels
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place_regions.tcl
export SYNDROME_BAND_FILL           = 0.55
export SYNDROME_BAND_KEEP_OUT       = $(MACRO_ROWS_HALO_X)
export SYNDROME_BAND_CHANNEL        = 5.4

# The free core averages about 42% after placement, against 25% in the
# specified outline. The lane strip holds its cells at the starting
# utilization.
export PLACE_DENSITY = 0.55
