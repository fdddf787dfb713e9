# ------------------------------------------------------------------
# checks.mk
# Simulator recipes of the reset and scan checks
# ------------------------------------------------------------------

ifndef CHECKS_MK
CHECKS_MK := 1

CHECKS_PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_DIR      ?= $(CHECKS_PROJECT)/build/checks
CHECKS_TIMEOUT  ?= 900
PYTHON          ?= python3
FLOW_HOME       ?= /opt/orfs/flow
SIM_EXE         ?= $(shell command -v poppy)

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
# The kit models only the regular threshold cells. The low and super-low
# threshold cells have the same function, so their models are run-time
# copies with the suffix changed.
KIT_CELL_DIR    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES   = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(wildcard $(KIT_CELL_DIR)/empty.v)
CELL_FLAVORS     = R L SL
CELL_MODELS      = $(foreach flavor,$(CELL_FLAVORS),$(CHECKS_DIR)/cells/asap7_cells_$(flavor).v)
MACRO_MODELS     = $(wildcard $(CHECKS_PROJECT)/macros/*.v)

$(CHECKS_DIR)/cells/asap7_cells_%.v: $(KIT_CELL_FILES)
	@test -n "$(KIT_CELL_FILES)" || { echo "FAIL no cell models in $(KIT_CELL_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_FILES) > $@.part
	mv $@.part $@

.PHONY: check-simulator
check-simulator:
	@test -n "$(SIM_EXE)" && test -x "$(SIM_EXE)" || { echo "FAIL no simulator: SIM_EXE is '$(SIM_EXE)' and poppy is not on PATH"; exit 1; }

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------
# RTL by default; XCHECK_NETLIST=FILE runs a gate-level netlist instead
XCHECK_RTL_LIST ?= $(CHECKS_PROJECT)/rtl/files.f
XCHECK_NETLIST  ?=
XCHECK_SEED     ?= 1
XCHECK_OUT       = $(CHECKS_DIR)/xcheck$(if $(XCHECK_NETLIST),_gates)
XCHECK_SOURCES   = $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),-f $(XCHECK_RTL_LIST))

.PHONY: xcheck
xcheck: check-simulator $(CELL_MODELS)
	@mkdir -p $(XCHECK_OUT)
	@for input in $(CELL_MODELS) $(MACRO_MODELS) $(or $(XCHECK_NETLIST),$(XCHECK_RTL_LIST)) \
	              $(CHECKS_PROJECT)/tb/reset_xcheck_tb.sv; do \
	  test -f $$input || { echo "FAIL reset check: no file $$input"; exit 1; }; \
	done
	@cd $(CHECKS_PROJECT) && TMPDIR=/tmp timeout $(CHECKS_TIMEOUT) \
	  $(SIM_EXE) sim -nospecify --top reset_xcheck_tb --seed $(XCHECK_SEED) \
	  $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_SOURCES) tb/reset_xcheck_tb.sv \
	  > $(XCHECK_OUT)/sim.log 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|FIGURE|XCHECK)" $(XCHECK_OUT)/sim.log | head -40; \
	if [ $$status -eq 124 ]; then echo "FAIL reset check timed out after $(CHECKS_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL reset check: simulator exit $$status, see $(XCHECK_OUT)/sim.log"; exit 1; fi; \
	grep -qx "XCHECK PASS" $(XCHECK_OUT)/sim.log || { echo "FAIL reset check: no pass line in $(XCHECK_OUT)/sim.log"; exit 1; }

# ------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------
SCAN_NETLIST    ?=
SCAN_SEED       ?= 1
SCAN_OUT         = $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift
scan-shift: check-simulator $(CELL_MODELS)
	@test -n "$(SCAN_NETLIST)" || { echo "FAIL scan shift: SCAN_NETLIST names no netlist"; exit 1; }
	cd $(CHECKS_PROJECT) && $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --bench tb/scan_shift_tb.sv --out $(SCAN_OUT) \
	  --timeout $(CHECKS_TIMEOUT) --simulator "$(SIM_EXE) sim -nospecify --top scan_shift_tb --seed $(SCAN_SEED) -f"

# ------------------------------------------------------------------
# Forced read of the metal revision bits
# ------------------------------------------------------------------
METAL_NETLIST   ?=
METAL_EXPECTED  ?= 00010200
METAL_SEED      ?= 1
METAL_TIMEOUT   ?= 300
METAL_OUT        = $(CHECKS_DIR)/metal_read

.PHONY: metal-read
metal-read: check-simulator $(CELL_MODELS)
	@test -n "$(METAL_NETLIST)" || { echo "FAIL metal read: METAL_NETLIST names no netlist"; exit 1; }
	cd $(CHECKS_PROJECT) && $(PYTHON) scripts/metal_read.py $(METAL_NETLIST) --expected $(METAL_EXPECTED) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --bench tb/metal_read_tb.sv --out $(METAL_OUT) \
	  --timeout $(METAL_TIMEOUT) --simulator "$(SIM_EXE) sim -nospecify --top metal_read_tb --seed $(METAL_SEED) -f"

endif
