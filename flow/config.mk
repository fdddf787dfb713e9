# ------------------------------------------------------------------
# config.mk
# Stock flow settings of fec_decoder
# ------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = fec_decoder
export DESIGN_NICKNAME = fec_decoder
export PLATFORM        = asap7

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# The netlist comes from the project's own synthesis step. The stock
# flow drops SDC_FILE after synthesis, so the hooks that read the SDC
# again take it from FLOW_SDC_FILE.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/fec_decoder_func.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)
export SHIFT_SDC_FILE      = $(PROJECT_DIR)/constraints/fec_decoder_shift.sdc

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------
# The platform's default corner is the fast one, and the steps that time
# a single corner take the slow one
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_MASTERS = fakeram7_64x256 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The SRAM views are typical only and serve both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The nine kit macros, SRAMs and register files, have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The outline was sized at RTL freeze from the first synthesis of the
# frozen RTL, 1.2 times as wide as tall at 46% starting utilization. It
# stays fixed, and floorplan.tcl reports the utilization that a netlist
# gives in it. The margin is eight rows and forty sites, so the core
# starts on the placement grid.
export DIE_AREA                = 0 0 209.304 174.420
export CORE_AREA               = 2.16 2.16 207.144 172.260
export CORE_TARGET_UTILIZATION = 46
export DIE_ASPECT_RATIO        = 1.2
export CORE_MARGIN             = 2.16

export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/io_place.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl

# Ring free of rows around each macro
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Channel of the sector writer between the estimate column and the
# sector buffers, in um
export ESTIMATE_COLUMN_GAP = 10.8

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# Signals on M2 to M7, with M8 and M9 for power. The clock layers bind
# the trunk and branch nets, which reach no register, to M6 and M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# The pass-through stages are fenced under their pins, and the revision
# tie pairs placed, before the first placement, which the scan stitch
# runs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_DIR)/flow/place_start.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS                   = 16

# The cells take under a third of the free core, which is sized for
# wires, so they are spread to this density rather than packed
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# Clusters join after global placement, in both grades, and are locked
# once detailed placement has legalised them. The share is of the
# placed cell area, the bins and the reach are in um.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_lock.tcl
export SPARE_PREFIX          = spare_
export SPARE_SHARE           = 0.02
export SPARE_BIN             = 20
export SPARE_REACH           = 25
export SPARE_KEEP_OUT        = $(MACRO_ROWS_HALO_X)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# cts_setup.tcl picks the tree's cells and its wire values. cts.tcl
# reads the SDC again behind the tree and repairs in both modes. Skew
# and hold margins are in ps.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_setup.tcl
export CTS_ARGS               = -max_skew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Extra hold margin of the scan input paths in shift mode, in ps. It
# covers the 35 ps that routing took from the longest of them.
export SCAN_INPUT_HOLD_MARGIN = 45

# ------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl

# ------------------------------------------------------------------
# Speed grade and derivative
# ------------------------------------------------------------------
# The 1.2 GHz grade and the compact derivative change the settings in
# their own files
ifeq ($(GRADE),1g2)
include $(PROJECT_DIR)/flow/config_1g2.mk
endif
ifeq ($(GRADE),compact)
include $(PROJECT_DIR)/flow/config_compact.mk
endif
