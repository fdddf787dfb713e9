# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of fec_decoder
# ------------------------------------------------------------------

DESIGN  := fec_decoder
BUILD   := build
CONFIG  := signoff/$(DESIGN).toml
# The layout repeats exactly only at one thread count, and the recorded
# layout was built at twelve
THREADS = 12
PYTHON  ?= python3

.PHONY: all test model cases bench function early slvt own-checks signoff shifter-report views picture clean

all: final

include tools/tools.mk
include flow/flow.mk

FINAL_DEF     = $(STAGES)/6_final.def
FINAL_NETLIST = $(STAGES)/6_final.v
VIEWS         = $(BUILD)/views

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
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

slvt: $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py $(PLACED_DEF)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
test: model function place check-floorplan equiv early xcheck slvt

# ------------------------------------------------------------------
# Sign-off of the routed block and the own checks
# ------------------------------------------------------------------
own-checks: $(FINAL_DEF) $(FINAL_NETLIST)
	$(MAKE) xcheck
	$(MAKE) xcheck XCHECK_NETLIST=$(abspath $(FINAL_NETLIST))
	$(MAKE) scan-shift SCAN_NETLIST=$(abspath $(FINAL_NETLIST))
	$(PYTHON) scripts/slvt_share.py $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7

signoff: final views $(FINAL_NETLIST)
	signoff run $(CONFIG)
	$(MAKE) own-checks
	$(MAKE) shifter-report

# ------------------------------------------------------------------
# Shifter paths of the routed block
# ------------------------------------------------------------------
# The slow-corner files are the stock flow's own lists, printed by it
# from a work folder of this report
SHIFTER_DIR   = $(BUILD)/shifter
SHIFTER_TSV   = $(BUILD)/reports/shifter_paths.tsv
SHIFTER_SPEF  = $(VIEWS)/fec_decoder_SS.spef
SHIFTER_FLOW  = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(SHIFTER_DIR))/work
SHIFTER_PRINT = $(shell $(SHIFTER_FLOW) print-$(1) | sed -n 's/^$(1): //p')

shifter-report: $(FINAL_DEF) $(SHIFTER_SPEF)
	mkdir -p $(SHIFTER_DIR) $(dir $(SHIFTER_TSV))
	cd $(SHIFTER_DIR) && TMPDIR=/tmp \
	    SHIFTER_LEFS="$(call SHIFTER_PRINT,TECH_LEF) $(call SHIFTER_PRINT,SC_LEF) $(call SHIFTER_PRINT,ADDITIONAL_LEFS)" \
	    SHIFTER_LIBS="$(call SHIFTER_PRINT,SLOW_LIB_FILES)" \
	    SHIFTER_DEF=$(abspath $(FINAL_DEF)) SHIFTER_SPEF=$(abspath $(SHIFTER_SPEF)) \
	    SHIFTER_SDC=$(abspath $(SYNTH_SDC)) SHIFTER_TSV=$(abspath $(SHIFTER_TSV)) \
	    openroad -no_splash -threads $(THREADS) -exit $(abspath scripts/shifter_report.tcl) \
	    > shifter_report.log 2>&1 || { grep -v '^\[WARNING' shifter_report.log | tail -5; exit 1; }
	sed -n '/^row /,$$p' $(SHIFTER_DIR)/shifter_report.log

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------
# doc/images/layout.png is generated here from the routed DEF and is
# never edited by hand
PICTURE_LEF = $(FLOW_HOME)/platforms/asap7/lef

picture: $(FINAL_DEF)
	$(PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) --out doc/images/layout.png \
	    --lef $(foreach vt,R L SL,$(PICTURE_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64,$(PICTURE_LEF)/$(macro).lef)

clean:
	rm -rf $(BUILD)/*
