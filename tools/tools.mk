# ------------------------------------------------------------------
# tools.mk
# Tool paths and the synthesis and equivalence recipes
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

include $(TOOLS_DIR)/checks.mk

endif
