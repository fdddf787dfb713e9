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
# through the middle of the lanes, clear of the macros' keep-out
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place_regions.tcl
export SYNDROME_BAND_FILL           = 0.50
export SYNDROME_BAND_KEEP_OUT       = $(MACRO_ROWS_HALO_X)
