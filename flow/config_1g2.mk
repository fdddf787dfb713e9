# ------------------------------------------------------------------
# config_1g2.mk
# Stock flow settings of the 1.2 GHz grade
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
export SDC_FILE      = $(PROJECT_DIR)/constraints/fec_decoder_func_1g2.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# The syndrome rows join the pass-through stages as a fenced band
# through the middle of the lanes. It keeps 5.4 um clear in front of the
# channel-buffer and estimate-column pins, beyond their keep-outs.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place_regions.tcl
export SYNDROME_BAND_FILL           = 0.55
export SYNDROME_BAND_KEEP_OUT       = $(MACRO_ROWS_HALO_X)
export SYNDROME_BAND_CHANNEL        = 5.4

# ------------------------------------------------------------------
# ECO round
# ------------------------------------------------------------------
# The round mends the scan-enable net, whose routed slew exceeds the
# limit that sign-off checks under case analysis, and repairs hold only
# where it fails. With the flow's 10 ps margin it put 517 hold buffers
# on 9 endpoints at +7.7 ps and lost 28 ps of setup (run 016).
export ECO_HOLD_MARGIN = 0

