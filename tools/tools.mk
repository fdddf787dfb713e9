# ------------------------------------------------------------------
# tools.mk
# Tool paths and recipes that name the tools
# ------------------------------------------------------------------

ifndef TOOLS_DIR
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------
# OPENROAD_EXE is the stock flow's name for its layout tool
export OPENROAD_EXE ?= $(shell command -v laypnr)
SYNTH_EXE           ?= $(shell command -v gatesyn)
EQUIV_EXE           ?= $(shell command -v eqcheck)
SIM_EXE             ?= $(shell command -v poppy)

SYNTH_TOOL_FILES = $(TOOLS_DIR)/synth.tcl

# The layout tool's timer set to sign-off's delay model, for the views
# and the reports that are held to sign-off
export SIGNOFF_TIMER_TCL = $(TOOLS_DIR)/signoff_timer.tcl
EQUIV_TOOL_FILES = $(TOOLS_DIR)/equiv

# The SDC sources the port-budget procedures from the sign-off folder
SIGNOFF_SDC_DIR ?= /opt/signoff

# ------------------------------------------------------------------
# Synthesis of RTL_FILE_LIST under SYNTH_SDC into SYNTH_NETLIST
# ------------------------------------------------------------------
define SYNTH_RECIPE
mkdir -p $(SYNTH_DIR)
cd $(PROJECT_DIR) && \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RTL_FILE_LIST=$(RTL_FILE_LIST) SYNTH_SDC=$(SYNTH_SDC) \
SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp \
$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
{ tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E "FLOW-040|^cells|^area|^worst" $(SYNTH_DIR)/synth.log
endef

# ------------------------------------------------------------------
# Equivalence of EQUIV_NETLIST and the RTL, run in EQUIV_DIR
# ------------------------------------------------------------------
define EQUIV_RECIPE
cd $(PROJECT_DIR) && \
RTL_FILE_LIST=$(RTL_FILE_LIST) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
NUM_CORES=$(NUM_CORES) TMPDIR=/tmp $(TOOLS_DIR)/equiv $(EQUIV_DIR) $(EQUIV_NETLIST)
endef

# ------------------------------------------------------------------
# Sessions of the layout tool outside the stock flow
# ------------------------------------------------------------------
# laypnr starts with an empty Tcl package path, so the view check gets
# tcllib's folder in TCLLIBPATH and appends it itself
LAYOUT_SESSION = $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
TCLLIB_DIR    ?= /usr/share/tcltk

# ------------------------------------------------------------------
# Shifter path report of SHIFTER_DEF into SHIFTER_TSV
# ------------------------------------------------------------------
define SHIFTER_RECIPE
rm -rf $(SHIFTER_DIR) && mkdir -p $(SHIFTER_DIR)
@cd $(SHIFTER_DIR) && TMPDIR=/tmp SHIFTER_LEFS="$(KIT_LEFS)" SHIFTER_LIBS="$(KIT_LIBS_SS)" \
SHIFTER_DEF=$(abspath $(SHIFTER_DEF)) SHIFTER_SPEF=$(abspath $(SHIFTER_SPEF)) \
SHIFTER_SDC=$(abspath $(SHIFTER_SDC)) SHIFTER_TSV=$(abspath $(SHIFTER_TSV)) \
$(LAYOUT_SESSION) $(PROJECT_DIR)/scripts/shifter_report.tcl > shifter_report.log 2>&1 || \
{ grep -v '^\[WARNING' shifter_report.log | tail -5; exit 1; }
@sed -n '/^row /,$$p' $(SHIFTER_DIR)/shifter_report.log
endef

# ------------------------------------------------------------------
# Syndrome loop slack of LOOP_SOURCE into LOOP_TSV
# ------------------------------------------------------------------
define LOOP_RECIPE
rm -rf $(LOOP_WORK) && mkdir -p $(LOOP_WORK)
@cd $(LOOP_WORK) && TMPDIR=/tmp LOOP_LEFS="$(KIT_LEFS)" LOOP_LIBS="$(KIT_LIBS_SS)" \
LOOP_SOURCE=$(abspath $(LOOP_SOURCE)) LOOP_SDC=$(abspath $(LOOP_SDC)) LOOP_TSV=$(abspath $(LOOP_TSV)) \
LOOP_RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl $(if $(LOOP_SPEF),LOOP_SPEF=$(abspath $(LOOP_SPEF))) \
$(LAYOUT_SESSION) $(PROJECT_DIR)/scripts/loop_slack.tcl > loop_slack.log 2>&1 || \
{ grep -v '^\[WARNING' loop_slack.log | tail -5; exit 1; }
@grep '^loop:' $(LOOP_WORK)/loop_slack.log
endef

# ------------------------------------------------------------------
# Check of the views in VIEWS_DIR against the sign-off run in SIGNOFF_DIR
# ------------------------------------------------------------------
# One session for the abstract and one for each mode and corner. A
# session passes only with exit 0 and its pass line.
CHECK_VIEWS_LOG = $(CHECK_VIEWS_WORK)/$(1)$(if $(2),_$(2)_$(3)).log

CHECK_VIEWS_SESSION = @cd $(CHECK_VIEWS_WORK) && \
    CHECK_PART=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DESIGN=fec_decoder \
    CHECK_VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) \
    CHECK_SETUP_TOLERANCE_PS=$(CHECK_SETUP_TOLERANCE_PS) CHECK_HOLD_TOLERANCE_PS=$(CHECK_HOLD_TOLERANCE_PS) \
    CHECK_LEFS="$(KIT_LEFS)" CHECK_LIBS="$(KIT_LIBS_$(3))" \
    TMPDIR=/tmp TCLLIBPATH=$(TCLLIB_DIR) timeout $(CHECK_VIEWS_TIMEOUT) \
    $(LAYOUT_SESSION) $(PROJECT_DIR)/scripts/check_views.tcl > $(CHECK_VIEWS_LOG) 2>&1; \
    status=$$?; grep -E '^(views:|VIEWS PASS|FAIL)' $(CHECK_VIEWS_LOG); \
    test $$status -eq 0 && grep -q '^VIEWS PASS' $(CHECK_VIEWS_LOG) || \
    { echo "FAIL views: $(strip $(1) $(2) $(3)) session ended with exit $$status, see $(CHECK_VIEWS_LOG)"; exit 1; }

define CHECK_VIEWS_RECIPE
rm -rf $(CHECK_VIEWS_WORK) && mkdir -p $(CHECK_VIEWS_WORK)
$(call CHECK_VIEWS_SESSION,abstract)
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call CHECK_VIEWS_SESSION,timing,$(mode),$(corner))
))
endef

include $(TOOLS_DIR)/checks.mk

endif
