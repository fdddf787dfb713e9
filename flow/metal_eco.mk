# ------------------------------------------------------------------
# metal_eco.mk
# Metal-only ECOs on the routed 1.0 GHz base
# ------------------------------------------------------------------

# Each eco/NAME.patch is an ECO. It is applied to a copy of the sources
# in build/eco/NAME/src, whose synthesis is the reference of the ECO's
# equivalence check, and eco/NAME.tcl names its edits on the base.
ECO_SOURCE_DIR ?= $(PROJECT_DIR)/eco
ECO_PATCHES  = $(sort $(wildcard $(ECO_SOURCE_DIR)/*.patch))
ECO_NAMES    = $(patsubst $(ECO_SOURCE_DIR)/%.patch,%,$(ECO_PATCHES))
ECO_WORK    ?= $(PROJECT_DIR)/build/eco
ECO_BASE    ?= $(PROJECT_DIR)/build/flow/results/asap7/fec_decoder/base
ECO_BASE_GDS_TECH ?= $(PROJECT_DIR)/build/flow/objects/asap7/fec_decoder/base/klayout.lyt

# Held layers: routing of the touched nets ends at M4, so that M5 and up
# and their vias stay as in the base
ECO_TOP_LAYER ?= M4

# Sources of the copy, from the project's root
ECO_SOURCES = design.json $(shell cd $(PROJECT_DIR) && find rtl tb tests/cases model macros constraints \
                  -type f ! -name '*.pyc' 2>/dev/null) $(wildcard $(PROJECT_DIR)/doc/*.rst)
ECO_SOURCES_RELATIVE = $(patsubst $(PROJECT_DIR)/%,%,$(ECO_SOURCES))

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A stamp is rewritten only when the content of its files changes, so
# a checkout that only renews timestamps redoes nothing behind it.
# Stamps are made under make -n too, so that a dry run lists only the
# steps that changed content would run.
define ECO_STAMP
+@mkdir -p $(dir $(1))
+@sha256sum $(2) | sed 's@$(PROJECT_DIR)/@@' > $(1).new
+@cmp -s $(1).new $(1) && rm $(1).new || { mv $(1).new $(1); echo "$(notdir $(1)) renewed"; }
endef

.PHONY: eco-force
eco-force:

# ------------------------------------------------------------------
# Base of the ECOs
# ------------------------------------------------------------------
# The stage reads the base database, the GDS merge the base's
# technology files, and the frozen check of sign-off the base DEF
ECO_BASE_FILES = $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.odb \
                 $(ECO_BASE_GDS_TECH) $(dir $(ECO_BASE_GDS_TECH))klayout_tech.lef
ECO_BASE_STAMP = $(ECO_WORK)/base.sha256

$(ECO_BASE_STAMP): $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.gds eco-force
	$(call ECO_STAMP,$@,$(ECO_BASE_FILES))

# ------------------------------------------------------------------
# Rules of one ECO
# ------------------------------------------------------------------
define ECO_RULES
ECO_DIR_$(1) = $(ECO_WORK)/$(1)

# Patched copy of the sources, kept where its content is unchanged, and
# made under make -n too, as a stamp is
$$(ECO_DIR_$(1))/src.sha256: $(ECO_SOURCE_DIR)/$(1).patch $(PROJECT_DIR)/scripts/eco_design.py eco-force
	+rm -rf $$(ECO_DIR_$(1))/src.new && mkdir -p $$(ECO_DIR_$(1))/src.new
	+@echo "ECO $(1): $$(words $(ECO_SOURCES_RELATIVE)) sources copied to $$(ECO_DIR_$(1))/src.new"
	+@cd $(PROJECT_DIR) && cp --parents -p $(ECO_SOURCES_RELATIVE) $$(ECO_DIR_$(1))/src.new/
	+cd $$(ECO_DIR_$(1))/src.new && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	    < $(ECO_SOURCE_DIR)/$(1).patch > ../patch.log 2>&1 || \
	    { cat ../patch.log; echo "ECO $(1): $(ECO_SOURCE_DIR)/$(1).patch does not apply to the sources"; exit 1; }
	+cd $(PROJECT_DIR) && $(PYTHON) scripts/eco_design.py --design $$(ECO_DIR_$(1))/src.new/design.json \
	    --copy $$(patsubst $(PROJECT_DIR)/%,%,$$(ECO_DIR_$(1)))/src --out $$(ECO_DIR_$(1))/src.new/design.generated
	+mv $$(ECO_DIR_$(1))/src.new/design.generated $$(ECO_DIR_$(1))/src.new/design.json
	+@cd $$(ECO_DIR_$(1))/src.new && find . -type f | LC_ALL=C sort | xargs sha256sum > ../src.sha256.new
	+@if cmp -s $$@.new $$@ && test -d $$(ECO_DIR_$(1))/src; then \
	    rm -rf $$(ECO_DIR_$(1))/src.new $$@.new; \
	else \
	    rm -rf $$(ECO_DIR_$(1))/src && mv $$(ECO_DIR_$(1))/src.new $$(ECO_DIR_$(1))/src && mv $$@.new $$@; \
	    echo "ECO $(1): patched copy renewed"; \
	fi

# Synthesis of the patched RTL in the copy, which the synthesis script
# reads relative to its working folder
$$(ECO_DIR_$(1))/synth.sha256: $$(ECO_DIR_$(1))/src.sha256 $(SYNTH_TOOL_FILES) eco-force
	$$(call ECO_STAMP,$$@,$$(ECO_DIR_$(1))/src/rtl/* $$(ECO_DIR_$(1))/src/constraints/* $(SYNTH_TOOL_FILES))

$$(ECO_DIR_$(1))/synth/fec_decoder.v: private PROJECT_DIR   = $$(ECO_DIR_$(1))/src
$$(ECO_DIR_$(1))/synth/fec_decoder.v: private RTL_FILE_LIST = $$(ECO_DIR_$(1))/src/rtl/files.f
$$(ECO_DIR_$(1))/synth/fec_decoder.v: private SYNTH_SDC     = $$(ECO_DIR_$(1))/src/constraints/fec_decoder_func.sdc
$$(ECO_DIR_$(1))/synth/fec_decoder.v: private SYNTH_DIR     = $$(ECO_DIR_$(1))/synth
$$(ECO_DIR_$(1))/synth/fec_decoder.v: $$(ECO_DIR_$(1))/synth.sha256
	$$(SYNTH_RECIPE)

# ECO stage on the base database
$$(ECO_DIR_$(1))/stage.sha256: $(ECO_SOURCE_DIR)/$(1).tcl $(PROJECT_DIR)/flow/metal_eco.tcl $(FLOW_SETTINGS) eco-force
	$$(call ECO_STAMP,$$@,$(ECO_SOURCE_DIR)/$(1).tcl $(PROJECT_DIR)/flow/metal_eco.tcl $(FLOW_SETTINGS))

$$(ECO_DIR_$(1))/results/6_final.def: $(ECO_BASE_STAMP) $$(ECO_DIR_$(1))/stage.sha256
	mkdir -p $$(ECO_DIR_$(1))/logs
	$(STOCK_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco \
	    LOG_DIR=$$(ECO_DIR_$(1))/logs REPORTS_DIR=$$(ECO_DIR_$(1))/reports \
	    ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_EDITS=$(ECO_SOURCE_DIR)/$(1).tcl \
	    ECO_RESULTS=$$(ECO_DIR_$(1))/results ECO_TOP_LAYER=$(ECO_TOP_LAYER) > /dev/null 2>&1 || \
	    { tail -20 $$(ECO_DIR_$(1))/logs/metal_eco.log; exit 1; }
	grep '^ECO:' $$(ECO_DIR_$(1))/logs/metal_eco.log

$$(ECO_DIR_$(1))/results/6_final.odb $$(ECO_DIR_$(1))/results/6_final.v: $$(ECO_DIR_$(1))/results/6_final.def

# The base's technology file names its LEF files relative to the base's
# results folder. Made absolute, they serve a DEF in any folder.
$$(ECO_DIR_$(1))/results/klayout.lyt: $(ECO_BASE_STAMP)
	mkdir -p $$(ECO_DIR_$(1))/results
	sed 's@<lef-files>\([^/<][^<]*\)</lef-files>@<lef-files>$(ECO_BASE)/\1</lef-files>@g' \
	    $(ECO_BASE_GDS_TECH) > $$@

$$(ECO_DIR_$(1))/results/6_final.gds: $$(ECO_DIR_$(1))/results/6_final.def $$(ECO_DIR_$(1))/results/klayout.lyt
	cd $(PROJECT_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fec_decoder \
	    -rd in_def=$$< -rd in_files="$(ECO_GDS_CELLS)" -rd seal_file="" -rd out_file=$$@ \
	    -rd tech_file=$$(ECO_DIR_$(1))/results/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $$(ECO_DIR_$(1))/logs/merge.log 2>&1 || \
	    { tail -20 $$(ECO_DIR_$(1))/logs/merge.log; exit 1; }

.PHONY: eco-$(1) signoff-eco-$(1) views-eco-$(1)
eco-$(1): $$(ECO_DIR_$(1))/results/6_final.gds $$(ECO_DIR_$(1))/synth/fec_decoder.v

# Hand-off views of the ECO. Its GDS, DEF and netlist and the parasitics
# of its own sign-off run replace the base's, whose LEF, Liberty and SDC
# serve the ECO. The sign-off run must have read the ECO's present DEF,
# which its report lists by SHA-256.
ECO_VIEWS_$(1)   = $$(ECO_DIR_$(1))/views
ECO_SIGNOFF_$(1) = $(PROJECT_DIR)/build/signoff/$(DESIGN)-$(1)

views-eco-$(1): eco-$(1)
	@digest=$$$$(sha256sum $$(ECO_DIR_$(1))/results/6_final.def | cut -d' ' -f1) && \
	    grep -q "\"$$$$digest\"" $$(ECO_SIGNOFF_$(1))/report.json || \
	    { echo "ECO $(1): the sign-off run in $$(ECO_SIGNOFF_$(1)) did not read the present DEF"; exit 1; }
	rm -rf $$(ECO_VIEWS_$(1)) && mkdir -p $$(ECO_VIEWS_$(1))
	$(foreach corner,$(VIEW_CORNERS),cp $$(ECO_SIGNOFF_$(1))/parasitics/$(corner).spef $$(ECO_VIEWS_$(1))/fec_decoder_$(corner).spef;)
	cp $$(ECO_DIR_$(1))/results/6_final.gds $$(ECO_VIEWS_$(1))/fec_decoder.gds
	cp $$(ECO_DIR_$(1))/results/6_final.def $$(ECO_VIEWS_$(1))/fec_decoder.def
	cp $$(ECO_DIR_$(1))/results/6_final.v $$(ECO_VIEWS_$(1))/fec_decoder.v
	ls -l $$(ECO_VIEWS_$(1))

# The forced read expects the revision that the patched bench expects
signoff-eco-$(1): eco-$(1)
	signoff run signoff/$(DESIGN)-$(1).toml
	$(MAKE) --no-print-directory views-eco-$(1)
	$(MAKE) --no-print-directory metal-read METAL_NETLIST=$$(ECO_DIR_$(1))/results/6_final.v \
	    CHECKS_DIR=$$(ECO_DIR_$(1))/checks METAL_EXPECTED=$$$$(sed -n \
	    "s/.*REVISION_VALUE *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" $$(ECO_DIR_$(1))/src/tb/fec_decoder_tb.sv | tr -d _)
endef

# ------------------------------------------------------------------
# All ECOs
# ------------------------------------------------------------------
# The ECOs start from the 1.0 GHz base alone
.PHONY: ecos signoff-ecos
ifeq ($(GRADE),1g0)
$(foreach name,$(ECO_NAMES),$(eval $(call ECO_RULES,$(name))))

ecos: $(ECO_NAMES:%=eco-%)
signoff-ecos: $(ECO_NAMES:%=signoff-eco-%)
else
ecos signoff-ecos:
	@echo "The ECOs start from the 1.0 GHz base, so GRADE must be 1g0"; exit 1
endif
