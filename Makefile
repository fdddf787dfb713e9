# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of fec_decoder
# ------------------------------------------------------------------

DESIGN  := fec_decoder
BUILD   := build
CONFIG   = signoff/$(SIGNOFF_NAME).toml
# The recorded layout was built at twelve threads. Four and eight gave
# the same routed DEF, but the layout stages stay pinned to one count.
THREADS = 12
PYTHON  ?= python3

# Each grade and the derivative keep their reset and scan simulations
# apart. The name follows GRADE alone, because the check rules are read
# before the flow's settings.
CHECKS_DIR = $(abspath $(BUILD))/checks$(if $(filter-out 1g0,$(or $(GRADE),1g0)),_$(GRADE))

.PHONY: all test model cases bench function early slvt own-checks signoff shifter-report views picture clean

all: final

include tools/tools.mk
include flow/flow.mk
include flow/metal_eco.mk

FINAL_DEF     = $(STAGES)/$(FINAL_STAGE).def
FINAL_NETLIST = $(STAGES)/$(FINAL_STAGE).v
FINAL_GDS     = $(STAGES)/$(FINAL_STAGE).gds

# ------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

rtl/fec_code_pkg.sv doc/code_table.rst: model/code_table.py
	$(PYTHON) model/code_table.py

# ------------------------------------------------------------------
# Function and early sign-off
# ------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench$(GRADE_SUFFIX)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function$(GRADE_SUFFIX)

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early$(GRADE_SUFFIX)

slvt: $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py $(PLACED_DEF)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
test: model function place check-floorplan spare-report equiv early xcheck metal-read-placed slvt test-grade \
      test-compact

# The 1.2 GHz grade and the compact derivative through global
# placement, each in its own folders
.PHONY: test-grade test-compact
test-grade:
	$(MAKE) place check-floorplan spare-report equiv early slvt GRADE=1g2

test-compact:
	$(MAKE) place check-floorplan spare-report equiv early slvt GRADE=compact

# Revision bits forced one by one on the netlist of global placement
.PHONY: metal-read-placed
metal-read-placed: $(EQUIV_NETLIST)
	$(MAKE) metal-read METAL_NETLIST=$(abspath $(EQUIV_NETLIST))

# ------------------------------------------------------------------
# Sign-off of the routed block and the own checks
# ------------------------------------------------------------------
own-checks: $(FINAL_DEF) $(FINAL_NETLIST)
	$(MAKE) xcheck
	$(MAKE) xcheck XCHECK_NETLIST=$(abspath $(FINAL_NETLIST))
	$(MAKE) scan-shift SCAN_NETLIST=$(abspath $(FINAL_NETLIST))
	$(MAKE) metal-read METAL_NETLIST=$(abspath $(FINAL_NETLIST))
	$(PYTHON) scripts/slvt_share.py $(FINAL_DEF)
	$(MAKE) spare-report-final
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk $(FLOORPLAN_CHECK_ARGS) --platform $(FLOW_HOME)/platforms/asap7

# The views take the sign-off run's parasitics, so they follow it. The
# 1.0 GHz build then signs off each ECO in eco/ on its base.
signoff: final $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	signoff run $(CONFIG)
	$(MAKE) views
	$(MAKE) own-checks
	$(MAKE) check-views
	$(if $(filter 1g0,$(GRADE)),$(MAKE) signoff-ecos)

# ------------------------------------------------------------------
# Shifter paths of the routed block
# ------------------------------------------------------------------
# make views writes the full table into the views folder. This target
# writes it again from the views there.
shifter-report: $(SHIFTER_DEF) $(SHIFTER_SPEF) $(SHIFTER_SDC)
	$(SHIFTER_RECIPE)

# ------------------------------------------------------------------
# Syndrome loop slack per lane
# ------------------------------------------------------------------
# LOOP_STAGE synth times the synthesized netlist with ideal clocks and
# no wires, place the global placement with the placement estimate, and
# final the routed block with the sign-off run's parasitics.
LOOP_STAGE ?= final
LOOP_WORK   = $(BUILD)/loop$(GRADE_SUFFIX)/$(LOOP_STAGE)
LOOP_TSV    = $(BUILD)/loop$(GRADE_SUFFIX)/loop_$(LOOP_STAGE).tsv
LOOP_SDC    = $(FUNC_SDC)
LOOP_SOURCE = $(if $(filter synth,$(LOOP_STAGE)),$(SYNTH_NETLIST),$(if $(filter place,$(LOOP_STAGE)),$(PLACED_DEF),$(FINAL_DEF)))
LOOP_SPEF   = $(if $(filter final,$(LOOP_STAGE)),$(VIEW_SPEF_DIR)/SS.spef)

.PHONY: loop-slack
loop-slack: $(LOOP_SOURCE) $(LOOP_SPEF)
	$(LOOP_RECIPE)

# ------------------------------------------------------------------
# Hand-off views against sign-off
# ------------------------------------------------------------------
# The views are read alone with the kit's libraries, and their worst
# setup and hold in each mode and corner are held to the sign-off run
# in SIGNOFF_DIR, whose parasitics they carry. On port paths, which
# count from a reference register, the layout tool's timer read 9.4 ps
# less setup than sign-off at FF with the same parasitics (the wp_in
# inputs, run 011). Every other figure agreed within 2 ps, so the hold
# tolerance stays below the 10 ps hold margin.
SIGNOFF_DIR               ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
CHECK_VIEWS_WORK          ?= $(VIEW_WORK)/check
CHECK_SETUP_TOLERANCE_PS  ?= 15
CHECK_HOLD_TOLERANCE_PS   ?= 5
CHECK_VIEWS_TIMEOUT       ?= 900

.PHONY: check-views
check-views:
	$(CHECK_VIEWS_RECIPE)

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------
# doc/images/layout.png, layout_1g2.png of the 1.2 GHz grade and
# layout_compact.png of the derivative are generated here from the
# routed DEF and are never edited by hand
PICTURE_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE     = doc/images/layout$(GRADE_SUFFIX).png

picture: $(FINAL_DEF)
	$(PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) --out $(PICTURE) \
	    --lef $(foreach vt,R L SL,$(PICTURE_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64,$(PICTURE_LEF)/$(macro).lef)

clean:
	rm -rf $(BUILD)/*
