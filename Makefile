# Ashuelot-RRF build

.DEFAULT_GOAL := all

include tools/tools.mk

# Simulation, model and bench targets
-include tb/bench.mk model/model.mk
-include tools/eqcheck.mk
-include tools/scan.mk

# Each tool call takes all the threads
.NOTPARALLEL:

FLOW_RTL ?= rtl/rrf_pkg.sv $(filter-out rtl/rrf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW := build/flow
PART := $(FLOW)/rrf_partition
TOP := $(FLOW)/rrf_core
VIEWS := $(PART)/views
SIGNOFF_DIR ?= signoff
STAMP := flow/stamp.sh
COMMON := flow/common.tcl flow/scan.tcl tools/tools.mk

.PHONY: all synth floorplan place ci-flow early check-floorplan check-floorplan-selftest clean-flow FORCE
.PHONY: synth-rrf_partition synth-rrf_core floorplan-rrf_partition floorplan-rrf_core
.PHONY: place-rrf_partition place-rrf_core views early-rrf_partition early-rrf_core

all: ci-flow check-floorplan pictures

synth: synth-rrf_partition synth-rrf_core
floorplan: floorplan-rrf_partition floorplan-rrf_core
place: place-rrf_partition place-rrf_core
ci-flow: place
early: early-rrf_partition early-rrf_core

# Synthesis; the top reads the partition's timing view
synth-rrf_partition: $(PART)/synth/rrf_partition.v
synth-rrf_core: $(TOP)/synth/rrf_core.v

$(PART)/synth.stamp: FORCE
	@mkdir -p $(PART)
	@$(STAMP) $@ $(FLOW_RTL) tools/synth.tcl tools/tools.mk constraints/rrf_partition.sdc $(SYNTH_EFFORT)

$(PART)/synth/rrf_partition.v: $(PART)/synth.stamp
	$(call synthesize,rrf_partition,,)

$(TOP)/synth.stamp: $(VIEWS)/rrf_partition_slow.lib FORCE
	@mkdir -p $(TOP)
	@$(STAMP) $@ $(FLOW_RTL) tools/synth.tcl tools/tools.mk constraints/rrf_core.sdc $(SYNTH_EFFORT) \
		$(VIEWS)/rrf_partition_slow.lib

$(TOP)/synth/rrf_core.v: $(TOP)/synth.stamp
	$(call synthesize,rrf_core,$(VIEWS)/rrf_partition_slow.lib,rrf_partition)

# $(call stage,level,stage,script,input,more inputs)
define stage
$(FLOW)/$(1)/$(2).stamp: $(4) $(5) FORCE
	@$(STAMP) $$@ $(4) $(5) flow/$(3).tcl flow/$(1).tcl $(COMMON) constraints/$(1).sdc

$(FLOW)/$(1)/$(2).odb: $(FLOW)/$(1)/$(2).stamp
	$$(call layout,$(1),$(3),$(2))
endef

define level
$(call stage,$(1),2_1_floorplan,floorplan,$(FLOW)/$(1)/synth/$(1).v,$(2))
$(call stage,$(1),2_2_macros,macros,$(FLOW)/$(1)/2_1_floorplan.odb,$(2))
$(call stage,$(1),2_3_pins,pins,$(FLOW)/$(1)/2_2_macros.odb,$(2))
$(call stage,$(1),2_4_scan,scan_swap,$(FLOW)/$(1)/2_3_pins.odb,$(2))
$(call stage,$(1),2_5_pdn,pdn,$(FLOW)/$(1)/2_4_scan.odb,flow/taps.tcl $(2))
$(call stage,$(1),3_1_place_first,place_first,$(FLOW)/$(1)/2_5_pdn.odb,$(2))
$(call stage,$(1),3_2_scan_stitch,scan_stitch,$(FLOW)/$(1)/3_1_place_first.odb,$(2))
$(call stage,$(1),3_3_place,place,$(FLOW)/$(1)/3_2_scan_stitch.odb,$(2))
floorplan-$(1): $(FLOW)/$(1)/2_5_pdn.odb
endef

PARTITION_VIEW_FILES := $(VIEWS)/rrf_partition.lef $(VIEWS)/rrf_partition_slow.lib
$(eval $(call level,rrf_partition,))
$(eval $(call level,rrf_core,$(PARTITION_VIEW_FILES)))

place-rrf_partition: $(PART)/3_3_place.odb views
place-rrf_core: $(TOP)/3_3_place.odb

# Partition views from its placed database, one corner a session
views: $(VIEWS)/rrf_partition_slow.lib

$(PART)/views.stamp: $(PART)/3_3_place.odb FORCE
	@$(STAMP) $@ $(PART)/3_3_place.odb flow/views.tcl flow/rrf_partition.tcl $(COMMON) constraints/rrf_partition.sdc

$(VIEWS)/rrf_partition_slow.lib: $(PART)/views.stamp
	$(call layout,rrf_partition,views,views_fast,VIEW_CORNER=fast)
	$(call layout,rrf_partition,views,views_typ,VIEW_CORNER=typ)
	$(call layout,rrf_partition,views,views_slow,VIEW_CORNER=slow)

$(VIEWS)/rrf_partition.lef: $(VIEWS)/rrf_partition_slow.lib

# Constraints and taps of each placed level, before routing
early-rrf_partition: $(PART)/3_3_place.odb
	signoff run $(SIGNOFF_DIR)/rrf_partition.toml --early $(PART)/3_3_place.def

early-rrf_core: $(TOP)/3_3_place.odb
	signoff run $(SIGNOFF_DIR)/rrf_core.toml --early $(TOP)/3_3_place.def

# Floorplan and scan targets of the placed levels
check-floorplan: $(PART)/3_3_place.odb $(TOP)/3_3_place.odb
	$(call floorplan_check,rrf_partition,flow/rrf_partition.tcl)
	$(call floorplan_check,rrf_core,flow/rrf_core.tcl)

# The check must refuse a settings file whose partition routes above Metal5
check-floorplan-selftest: $(PART)/3_3_place.odb
	@echo "expecting the floorplan check to fail on tests/cases/bad_partition_layers.tcl"
	@if $(call floorplan_check,rrf_partition,tests/cases/bad_partition_layers.tcl) \
		> $(PART)/check_selftest.log 2>&1; then \
		cat $(PART)/check_selftest.log; echo "FAIL: the check passed a bad settings file"; exit 1; \
	fi
	@grep "MISS.*layer" $(PART)/check_selftest.log
	@echo "PASS: the check failed on the bad settings file, as it must"

clean-flow:
	rm -rf $(PART) $(TOP)

FORCE:

# Sign-off of the function: lock, design, bench and mutants at each level
SIGNOFF_JOBS ?= 4
SIGNOFF_FUNCTION ?= lock,design,bench,mutants
.PHONY: signoff-function ci pictures

signoff-function:
	signoff run $(SIGNOFF_DIR)/rrf_partition.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) \
		--out build/signoff/function_rrf_partition
	signoff run $(SIGNOFF_DIR)/rrf_core.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) \
		--out build/signoff/function_rrf_core

# Layout pictures of the placed levels, for the documents
pictures: $(PART)/3_3_place.odb $(TOP)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/3_3_place.def PICTURE_WIDTH=900 \
		PICTURE_PNG=doc/images/rrf_partition_place.png openroad -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/3_3_place.def PICTURE_WIDTH=1200 \
		PICTURE_LEFS=$(VIEWS)/rrf_partition.lef \
		PICTURE_PNG=doc/images/rrf_core_place.png openroad -exit -no_splash flow/picture.tcl

# What CI runs
ci: model-check signoff-function ci-flow early check-floorplan check-floorplan-selftest \
	equiv equiv-selftest scan-shift scan-shift-selftest bist-netlist
