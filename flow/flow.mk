# ------------------------------------------------------------------
# flow.mk
# Stage targets of the physical flow of fec_decoder
# ------------------------------------------------------------------

PROJECT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------
# 1g0 is the 1.0 GHz layout of release 1.0 and 1g2 the 1.2 GHz grade.
# Each grade has its own functional SDC, build folders and sign-off
# configuration.
# The grade's routed database ends with an ECO round, which extracts
# its parasitics afresh so that a clean build repeats it without a
# sign-off run ahead of it. compact is the derivative of release 1.3,
# the 1.0 GHz netlist in a smaller outline, with its own settings and
# folders.
GRADE ?= 1g0
ifeq ($(GRADE),1g0)
GRADE_SUFFIX :=
FUNC_SDC     := $(PROJECT_DIR)/constraints/fec_decoder_func.sdc
FINAL_STAGE  := 6_final
else ifeq ($(GRADE),1g2)
GRADE_SUFFIX := _1g2
FUNC_SDC     := $(PROJECT_DIR)/constraints/fec_decoder_func_1g2.sdc
FINAL_STAGE  := 7_eco
ECO_SPEF_DIR :=
GRADE_SETTINGS = $(PROJECT_DIR)/flow/config_1g2.mk
GRADE_PLACE_SCRIPTS = $(PROJECT_DIR)/flow/place_regions.tcl $(PROJECT_DIR)/flow/syndrome_band.tcl
FLOORPLAN_CHECK_ARGS = --config $(GRADE_SETTINGS) --syndrome-band
else ifeq ($(GRADE),compact)
GRADE_SUFFIX := _compact
FUNC_SDC     := $(PROJECT_DIR)/constraints/fec_decoder_func.sdc
FINAL_STAGE  := 6_final
GRADE_SETTINGS = $(PROJECT_DIR)/flow/config_compact.mk
GRADE_PLACE_SCRIPTS = $(PROJECT_DIR)/flow/place_regions.tcl $(PROJECT_DIR)/flow/syndrome_band.tcl
FLOORPLAN_CHECK_ARGS = --config $(GRADE_SETTINGS) --syndrome-band --outline compact
else
$(error GRADE is '$(GRADE)', not 1g0, 1g2 or compact)
endif
SHIFT_SDC    := $(PROJECT_DIR)/constraints/fec_decoder_shift.sdc
MODE_SDC_func  = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
SIGNOFF_NAME := fec_decoder$(subst _,-,$(GRADE_SUFFIX))

FLOW_WORK     ?= $(PROJECT_DIR)/build/flow$(GRADE_SUFFIX)
RTL_FILE_LIST ?= $(PROJECT_DIR)/rtl/files.f
NUM_CORES     ?= $(or $(THREADS),12)
FLOW_HOME     ?= /opt/orfs/flow

include $(PROJECT_DIR)/tools/tools.mk

RTL_LISTED    = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^ *+/d' $(RTL_FILE_LIST) 2>/dev/null)
RTL_SOURCES   = $(foreach file,$(RTL_LISTED),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
SYNTH_DIR     = $(FLOW_WORK)/synth

# The derivative lays out the 1.0 GHz build's synthesized netlist
ifeq ($(GRADE),compact)
SYNTH_DIR     = $(PROJECT_DIR)/build/flow/synth
endif
SYNTH_NETLIST = $(SYNTH_DIR)/fec_decoder.v
SYNTH_SDC     = $(FUNC_SDC)

STAGES  = $(FLOW_WORK)/results/asap7/fec_decoder/base
LOGS    = $(FLOW_WORK)/logs/asap7/fec_decoder/base
REPORTS = $(FLOW_WORK)/reports/asap7/fec_decoder/base

PLACED_DEF    = $(STAGES)/3_3_place_gp.def
EQUIV_NETLIST = $(STAGES)/3_3_place_gp.v
EQUIV_DIR     = $(FLOW_WORK)/equiv

# ------------------------------------------------------------------
# Stock flow
# ------------------------------------------------------------------
# The netlist and SDC are copied in by this file, so the stock flow is
# told never to rebuild them. The platform sets its own dont-use list,
# which only the command line overrides. Scan flops and clock gates
# must stay usable, and DFFHQx4 has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

STOCK_FLOW = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) GRADE=$(GRADE) \
             SYNTH_NETLIST=$(SYNTH_NETLIST) NUM_CORES=$(NUM_CORES) \
             DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
             -o $(STAGES)/1_2_yosys.v -o $(STAGES)/1_2_yosys.sdc

FLOW_SETTINGS = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/flow.mk $(GRADE_SETTINGS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
.PHONY: synth
synth: $(STAGES)/1_synth.odb

$(SYNTH_NETLIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(SYNTH_SDC) $(SYNTH_TOOL_FILES)
	$(SYNTH_RECIPE)

$(STAGES)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(STAGES)
	cp $< $@

$(STAGES)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(STAGES)
	cp $< $@

$(STAGES)/1_synth.odb: $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(STOCK_FLOW) do-1_synth

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
.PHONY: floorplan
floorplan: $(STAGES)/2_floorplan.odb

$(STAGES)/2_1_floorplan.odb: $(STAGES)/1_synth.odb $(PROJECT_DIR)/flow/floorplan.tcl \
                             $(PROJECT_DIR)/flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(STOCK_FLOW) do-2_1_floorplan

$(STAGES)/2_2_floorplan_macro.odb: $(STAGES)/2_1_floorplan.odb $(PROJECT_DIR)/flow/macro_place.tcl \
                                   $(PROJECT_DIR)/flow/io_place.tcl
	$(STOCK_FLOW) do-2_2_floorplan_macro

$(STAGES)/2_3_floorplan_tapcell.odb: $(STAGES)/2_2_floorplan_macro.odb
	$(STOCK_FLOW) do-2_3_floorplan_tapcell

$(STAGES)/2_floorplan.odb: $(STAGES)/2_3_floorplan_tapcell.odb $(PROJECT_DIR)/flow/pdn.tcl
	$(STOCK_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# place ends at global placement, which is what continuous integration
# runs. detail_place goes on to the legal placement that the clock tree
# starts from.
.PHONY: place detail_place
place: $(PLACED_DEF) $(REPORTS)/3_checks.log
detail_place: $(STAGES)/3_place.odb

$(STAGES)/3_1_place_gp_skip_io.odb: $(STAGES)/2_floorplan.odb $(PROJECT_DIR)/flow/passthrough_band.tcl $(GRADE_PLACE_SCRIPTS) \
                                    $(PROJECT_DIR)/flow/place_start.tcl $(PROJECT_DIR)/flow/metal_bits.tcl \
                                    $(PROJECT_DIR)/flow/scan_stitch.tcl
	$(STOCK_FLOW) do-3_1_place_gp_skip_io

$(STAGES)/3_3_place_gp.odb: $(STAGES)/3_1_place_gp_skip_io.odb $(PROJECT_DIR)/flow/spare_cells.tcl
	$(STOCK_FLOW) do-3_2_place_iop do-3_3_place_gp

$(STAGES)/3_place.odb: $(STAGES)/3_3_place_gp.odb $(PROJECT_DIR)/flow/spare_lock.tcl
	$(STOCK_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# DEF and netlist of a placed stage, for the early sign-off run, the
# floorplan check and the equivalence check
$(STAGES)/%.def: $(STAGES)/%.odb
	$(STOCK_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_def \
	    ODB_FILE=$< DEF_FILE=$@

$(STAGES)/%.v: $(STAGES)/%.odb
	$(STOCK_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=$*_verilog \
	    ODB_FILE=$< VERILOG_FILE=$@

# Constraints, macro legality and supplies of the placed design
$(REPORTS)/3_checks.log: $(STAGES)/3_3_place_gp.odb $(PROJECT_DIR)/flow/check_place.tcl $(SYNTH_SDC)
	$(STOCK_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_checks \
	    CHECK_ODB=$(STAGES)/3_3_place_gp.odb
	cp $(LOGS)/3_checks.log $@

# ------------------------------------------------------------------
# Clock tree, routing and final
# ------------------------------------------------------------------
.PHONY: cts route final
cts: $(STAGES)/4_cts.odb
route: $(STAGES)/5_route.odb
final: $(STAGES)/6_final.def $(STAGES)/6_final.gds

$(STAGES)/4_cts.odb: $(STAGES)/3_place.odb $(PROJECT_DIR)/flow/cts_setup.tcl $(PROJECT_DIR)/flow/cts.tcl \
                     $(PROJECT_DIR)/flow/modes.tcl $(SHIFT_SDC)
	$(STOCK_FLOW) do-4_1_cts do-4_cts

$(STAGES)/5_route.odb: $(STAGES)/4_cts.odb
	$(STOCK_FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(STAGES)/6_final.def: $(STAGES)/5_route.odb $(PROJECT_DIR)/flow/final.tcl
	$(STOCK_FLOW) do-finish

$(STAGES)/6_final.gds: $(STAGES)/6_final.def
	$(STOCK_FLOW) do-gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The parasitics are the sign-off run's own extraction, so that the
# views, the shifter table and the chip time the block as sign-off did,
# and a sign-off run must come first. The abstract follows. Each mode's
# hand-off SDC is then written from a session with both corners and
# their parasitics loaded, with the reference register of the port
# budgets spelled out, so that it needs none of the sign-off
# procedures. Each timing view is
# written in a session with only its own corner loaded, because with
# both the fast view takes the slow clock-to-output, and from the
# hand-off SDC without set_driving_cell, which the model would count
# into every arc. The shifter path table is the last view.
VIEWS_DIR    ?= $(PROJECT_DIR)/build/views$(GRADE_SUFFIX)
VIEW_WORK    ?= $(patsubst %/,%,$(VIEWS_DIR))_work
VIEW_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(SIGNOFF_NAME)/parasitics
VIEW_MODES    = func shift
VIEW_CORNERS  = SS FF
VIEW_SCRIPTS  = $(foreach script,views view_constraints view_timing,$(PROJECT_DIR)/flow/$(script).tcl) \
                $(PROJECT_DIR)/scripts/shifter_report.tcl
VIEW_FILES    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fec_decoder_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/fec_decoder_$(mode).sdc \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fec_decoder_$(mode)_$(corner).lib)) \
                $(foreach type,lef gds def v,$(VIEWS_DIR)/fec_decoder.$(type)) \
                $(SHIFTER_TSV)

# Kit files as the stock flow lists them
FLOW_PRINT  = $(shell $(MAKE) --no-print-directory -s -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) print-$(1) | sed -n 's/^$(1): //p')
KIT_LEFS    = $(call FLOW_PRINT,TECH_LEF) $(call FLOW_PRINT,SC_LEF) $(call FLOW_PRINT,ADDITIONAL_LEFS)
KIT_LIBS_SS = $(call FLOW_PRINT,SLOW_LIB_FILES)
KIT_LIBS_FF = $(call FLOW_PRINT,FAST_LIB_FILES)

# One session on the routed database: script, log name and settings
VIEW_SESSION = $(STOCK_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
               LOG_DIR=$(VIEW_WORK) VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(FINAL_STAGE) $(3) > /dev/null 2>&1 || \
               { tail -20 $(VIEW_WORK)/$(2).log; exit 1; }

# Hand-off SDC of mode $(1), and its copy for the timing views
VIEW_CONSTRAINTS = $(call VIEW_SESSION,view_constraints,7_views_$(1)_sdc, \
                   VIEW_SOURCE_SDC=$(MODE_SDC_$(1)) \
                   VIEW_HANDOFF_SDC=$(VIEWS_DIR)/fec_decoder_$(1).sdc \
                   VIEW_SPEFS='slow $(VIEWS_DIR)/fec_decoder_SS.spef fast $(VIEWS_DIR)/fec_decoder_FF.spef') && \
                   sed '/^ *set_driving_cell/d' $(VIEWS_DIR)/fec_decoder_$(1).sdc > $(VIEW_WORK)/fec_decoder_$(1)_undriven.sdc

# Timing view of mode $(1) at corner $(2), the stock flow's corner $(3)
VIEW_TIMING = $(call VIEW_SESSION,view_timing,7_views_$(1)_$(2),CORNERS=$(3) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
              VIEW_SPEF=$(VIEWS_DIR)/fec_decoder_$(2).spef VIEW_SDC=$(VIEW_WORK)/fec_decoder_$(1)_undriven.sdc)

# Shifter paths of the routed block, from the views alone
SHIFTER_DIR  = $(VIEW_WORK)/shifter
SHIFTER_DEF  = $(VIEWS_DIR)/fec_decoder.def
SHIFTER_SPEF = $(VIEWS_DIR)/fec_decoder_SS.spef
SHIFTER_SDC  = $(VIEWS_DIR)/fec_decoder_func.sdc
SHIFTER_TSV  = $(VIEWS_DIR)/fec_decoder_shifter_paths.tsv

.PHONY: views
views: $(STAGES)/$(FINAL_STAGE).def $(STAGES)/$(FINAL_STAGE).gds $(VIEW_SCRIPTS) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(MODE_SDC_$(mode)))
	rm -rf $(VIEW_WORK) && mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_SPEF_DIR)/$(corner).spef $(VIEWS_DIR)/fec_decoder_$(corner).spef;)
	$(call VIEW_SESSION,views,7_views_abstract,CORNERS=slow)
	$(call VIEW_CONSTRAINTS,func)
	$(call VIEW_CONSTRAINTS,shift)
	$(call VIEW_TIMING,func,SS,slow)
	$(call VIEW_TIMING,func,FF,fast)
	$(call VIEW_TIMING,shift,SS,slow)
	$(call VIEW_TIMING,shift,FF,fast)
	cp $(STAGES)/$(FINAL_STAGE).gds $(VIEWS_DIR)/fec_decoder.gds
	cp $(STAGES)/$(FINAL_STAGE).def $(VIEWS_DIR)/fec_decoder.def
	cp $(STAGES)/$(FINAL_STAGE).v $(VIEWS_DIR)/fec_decoder.v
	$(SHIFTER_RECIPE)
	ls -l $(VIEW_FILES)

# ------------------------------------------------------------------
# ECO round on the routed database
# ------------------------------------------------------------------
# eco.tcl repairs what is left against sign-off's parasitics, where a
# sign-off run wrote them, and routes again. The layout is merged as the
# stock flow merges 6_final.def, from a DEF in the same folder, because
# the technology file finds its LEF files from there.
ECO_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(SIGNOFF_NAME)/parasitics
ECO_SOURCES   = $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/modes.tcl $(FLOW_SETTINGS)
ECO_GDS_CELLS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: eco
eco: $(STAGES)/7_eco.gds

$(STAGES)/7_eco.def: $(STAGES)/6_final.def $(ECO_SOURCES)
	$(STOCK_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_SPEF_DIR=$(ECO_SPEF_DIR)

# The round writes its database and netlist beside the DEF
$(STAGES)/7_eco.odb $(STAGES)/7_eco.v: $(STAGES)/7_eco.def

$(STAGES)/7_eco.gds: $(STAGES)/7_eco.def $(STAGES)/6_final.gds
	cd $(PROJECT_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fec_decoder \
	    -rd in_def=$< -rd in_files="$(ECO_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(FLOW_WORK)/objects/asap7/fec_decoder/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/7_eco_merge.log 2>&1 || { tail -20 $(LOGS)/7_eco_merge.log; exit 1; }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
.PHONY: check-floorplan equiv
check-floorplan: $(PLACED_DEF) $(SYNTH_NETLIST)
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	    --config $(PROJECT_DIR)/flow/config.mk $(FLOORPLAN_CHECK_ARGS) --platform $(FLOW_HOME)/platforms/asap7

# Spare cells of the legal placement, or of the DEF named in SPARE_DEF,
# and the map of their clusters where SPARE_MAP names a file. Global
# placement leaves a few cells over the macros, which legalisation
# moves to the rows nearby.
SPARE_DEF ?= $(STAGES)/3_place.def
SPARE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64, \
               $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

SPARE_MAP   ?=
SPARE_REPORT = python3 $(PROJECT_DIR)/scripts/spare_report.py --lef $(SPARE_LEFS) $(if $(SPARE_MAP),--map $(SPARE_MAP)) --def

.PHONY: spare-report spare-report-final
spare-report: $(SPARE_DEF)
	$(SPARE_REPORT) $(SPARE_DEF)

spare-report-final: $(STAGES)/$(FINAL_STAGE).def
	$(SPARE_REPORT) $<

# Placed density of the lane strip and of each region, on the legal
# placement and on the final DEF
STRIP_REPORT = python3 $(PROJECT_DIR)/scripts/strip_density.py --lef $(SPARE_LEFS) --def

.PHONY: strip-report strip-report-final
strip-report: $(STAGES)/3_place.def
	$(STRIP_REPORT) $<

strip-report-final: $(STAGES)/$(FINAL_STAGE).def
	$(STRIP_REPORT) $<

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.pass: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_TOOL_FILES)
	$(EQUIV_RECIPE)
	touch $@

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)
