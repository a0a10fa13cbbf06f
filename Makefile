# Ashuelot-RRF build

.DEFAULT_GOAL := all

include tools/tools.mk

# Simulation, model and bench targets
-include tb/bench.mk model/model.mk
-include tools/equiv.mk
-include tools/scan.mk
include tools/mutant_proof.mk
include checks/gate.mk
include checks/checks.mk

# Each tool call takes all the threads
.NOTPARALLEL:

FLOW_RTL ?= rtl/rrf_pkg.sv $(filter-out rtl/rrf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The partition's own sources, so that a change at the top leaves the hardened partition alone
PART_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rrf_partition.json'))['files']))")
FLOW := build/flow
PART := $(FLOW)/rrf_partition
TOP := $(FLOW)/rrf_core
VIEWS := $(PART)/views
SIGNOFF_DIR ?= signoff
STAMP := flow/stamp.sh
COMMON := flow/common.tcl flow/scan.tcl tools/tools.mk tools/layout_hook.tcl

.PHONY: all synth floorplan place ci-flow early check-floorplan check-floorplan-selftest clean-flow FORCE
.PHONY: synth-rrf_partition synth-rrf_core floorplan-rrf_partition floorplan-rrf_core
.PHONY: place-rrf_partition place-rrf_core views early-rrf_partition early-rrf_core

all: ci-flow check-floorplan gds views pictures pitch-paths

synth: synth-rrf_partition synth-rrf_core
floorplan: floorplan-rrf_partition floorplan-rrf_core
place: place-rrf_partition place-rrf_core
ci-flow: place route
early: early-rrf_partition early-rrf_core

# Synthesis; the top reads the partition's timing view
synth-rrf_partition: $(PART)/synth/rrf_partition.v
synth-rrf_core: $(TOP)/synth/rrf_core.v

$(PART)/synth.stamp: FORCE
	@mkdir -p $(PART)
	@$(STAMP) $@ $(PART_RTL) tools/synth.tcl tools/tools.mk constraints/rrf_partition.sdc $(SYNTH_EFFORT)

$(PART)/synth/rrf_partition.v: $(PART)/synth.stamp
	$(call synthesize,rrf_partition,,,$(PART_RTL))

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
$(call stage,$(1),3_1_place_first,place_first,$(FLOW)/$(1)/2_5_pdn.odb,$(wildcard flow/$(1)_seed.txt) $(2))
$(call stage,$(1),3_2_scan_stitch,scan_stitch,$(FLOW)/$(1)/3_1_place_first.odb,$(2))
$(call stage,$(1),3_3_place,place,$(FLOW)/$(1)/3_2_scan_stitch.odb,$(2))
$(call stage,$(1),4_1_cts,cts,$(FLOW)/$(1)/3_3_place.odb,flow/$(1)_closing.tcl flow/clock.tcl $(2))
$(call stage,$(1),5_1_grt,global_route,$(FLOW)/$(1)/4_1_cts.odb,flow/$(1)_closing.tcl $(2))
$(call stage,$(1),5_2_route,route,$(FLOW)/$(1)/5_1_grt.odb,flow/$(1)_closing.tcl $(2))
$(call stage,$(1),5_3_eco_shift,eco_shift,$(FLOW)/$(1)/5_2_route.odb,flow/eco.tcl flow/$(1)_closing.tcl $(2))
$(call stage,$(1),5_4_eco_func,eco,$(FLOW)/$(1)/5_3_eco_shift.odb,flow/$(1)_closing.tcl $(2))
$(FLOW)/$(1)/eco_corners/$(1)_slow.spef: $(FLOW)/$(1)/5_4_eco_func.odb flow/handoff_spef.tcl
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(FLOW)/$(1)/5_4_eco_func.def HANDOFF_LEFS="$(filter %.lef,$(2))" HANDOFF_OUT=$$(@D) \
		openroad -exit -no_splash -threads $(THREADS) flow/handoff_spef.tcl > $(FLOW)/$(1)/eco_corners.log 2>&1 \
		|| { tail -5 $(FLOW)/$(1)/eco_corners.log; exit 1; }
$(call stage,$(1),5_5_eco_extracted,eco_extracted,$(FLOW)/$(1)/5_4_eco_func.odb,$(FLOW)/$(1)/eco_corners/$(1)_slow.spef flow/$(1)_closing.tcl $(2))
$(call stage,$(1),6_final,fill,$(FLOW)/$(1)/5_5_eco_extracted.odb,flow/$(1)_closing.tcl $(2))
floorplan-$(1): $(FLOW)/$(1)/2_5_pdn.odb
endef

PARTITION_VIEW_FILES := $(VIEWS)/rrf_partition.lef $(VIEWS)/rrf_partition_slow.lib
$(eval $(call level,rrf_partition,))
$(eval $(call level,rrf_core,$(PARTITION_VIEW_FILES)))

place-rrf_partition: $(PART)/3_3_place.odb views
place-rrf_core: $(TOP)/3_3_place.odb

# Register places that start the top's first placement, taken from a routed top. Write them anew
# after a release: make seed-rrf_core SEED_LAYOUT=FOLDER/6_final.odb SEED_LABEL='release 1.5'
.PHONY: seed-rrf_core
seed-rrf_core:
	@mkdir -p $(TOP)
	$(call layout,rrf_core,place_seed,place_seed,SEED_LAYOUT=$(SEED_LAYOUT) SEED_LABEL='$(SEED_LABEL)')

# Clock tree to detailed routing; the top reads the routed partition's views
.PHONY: route route-rrf_partition route-rrf_core ci-route gds gds-rrf_partition gds-rrf_core
route: route-rrf_partition route-rrf_core
ci-route: route
route-rrf_partition: $(PART)/5_2_route.odb views
route-rrf_core: $(TOP)/5_2_route.odb

# Partition views, one corner a session, from the database named by VIEW_STAGE. The final
# database carries the repairs on the extracted routes, which move the boundary timing.
VIEW_STAGE ?= 6_final
views: $(VIEWS)/rrf_partition_slow.lib

$(PART)/views.stamp: $(PART)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $(PART)/$(VIEW_STAGE).odb flow/views.tcl flow/rrf_partition.tcl $(COMMON) constraints/rrf_partition.sdc \
		flow/handoff_spef.tcl

# The corners' parasitics come from the same extraction as the hand-off views'
$(VIEWS)/rrf_partition_slow.lib: $(PART)/views.stamp
	@$(call log_run,start corner parasitics rrf_partition)
	@mkdir -p $(PART)/corners
	HANDOFF_LEVEL=rrf_partition HANDOFF_DEF=$(PART)/$(VIEW_STAGE).def HANDOFF_LEFS= HANDOFF_OUT=$(PART)/corners \
		openroad -exit -no_splash -threads $(THREADS) flow/handoff_spef.tcl > $(PART)/corners.log 2>&1 \
		|| { tail -5 $(PART)/corners.log; exit 1; }
	@$(call log_run,done corner parasitics rrf_partition)
	$(call layout,rrf_partition,views,views_fast,VIEW_CORNER=fast VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF_DIR=$(PART)/corners)
	$(call layout,rrf_partition,views,views_typ,VIEW_CORNER=typ VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF_DIR=$(PART)/corners)
	$(call layout,rrf_partition,views,views_slow,VIEW_CORNER=slow VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF_DIR=$(PART)/corners)

$(VIEWS)/rrf_partition.lef: $(VIEWS)/rrf_partition_slow.lib

# GDS: the final DEF with the kit's cell and SRAM layouts, and at the top the partition's;
# a picture of each level beside it
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
KIT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)

gds: gds-rrf_partition gds-rrf_core

# $(call gds_level,level,block LEFs,block GDS)
define gds_level
$(FLOW)/$(1)/gds.stamp: $(FLOW)/$(1)/6_final.odb $(3) FORCE
	@$(STAMP) $$@ $(FLOW)/$(1)/6_final.def flow/gds.py flow/picture.tcl $(2) $(3)

$(FLOW)/$(1)/$(1).gds: $(FLOW)/$(1)/gds.stamp
	@$$(call log_run,start gds $(1))
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/$(1)/6_final.def -rd top=$(1) \
		-rd tech=$(PLATFORM)/sg13g2.lyt -rd lefs="$(KIT_LEFS) $(2)" -rd gds="$(KIT_GDS)" -rd blocks="$(3)" \
		-rd out=$$@ > $(FLOW)/$(1)/gds.log 2>&1 || { tail -5 $(FLOW)/$(1)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/$(1)/6_final.def PICTURE_WIDTH=1000 PICTURE_LEFS="$(2)" \
		PICTURE_PNG=$(FLOW)/$(1)/layout.png openroad -exit -no_splash flow/picture.tcl > $(FLOW)/$(1)/picture.log 2>&1
	@$$(call log_run,done gds $(1))

gds-$(1): $(FLOW)/$(1)/$(1).gds
endef

$(eval $(call gds_level,rrf_partition,,))
$(eval $(call gds_level,rrf_core,$(VIEWS)/rrf_partition.lef,$(PART)/rrf_partition.gds))

# Hand-off views of both levels, from the final databases into build/handoff/LEVEL/. OpenROAD
# extracts the parasitics of the final DEF as the sign-off does, since the router's own extraction
# read the top's worst setup 0.15 ns better than the sign-off's. Then one session for each corner
# and mode. The top is characterized with the partition's views that its layout and sign-off read.
HANDOFF := build/handoff
HANDOFF_LEVELS := rrf_partition rrf_core
.PHONY: handoff handoff-selftest

# $(call handoff_level,level,block LEFs,more inputs)
define handoff_level
$(HANDOFF)/$(1)/views.stamp: $(FLOW)/$(1)/6_final.odb $(2) $(3) FORCE
	@mkdir -p $(HANDOFF)/$(1)
	@$(STAMP) $$@ $(FLOW)/$(1)/6_final.odb $(FLOW)/$(1)/6_final.def flow/handoff_spef.tcl flow/handoff.tcl \
		flow/handoff_sdc.tcl flow/$(1).tcl $(COMMON) constraints/$(1).sdc $(2) $(3)

$(HANDOFF)/$(1)/$(1)_shift.sdc: $(HANDOFF)/$(1)/views.stamp
	@$$(call log_run,start handoff parasitics $(1))
	HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(FLOW)/$(1)/6_final.def HANDOFF_LEFS="$(2)" HANDOFF_OUT=$(HANDOFF)/$(1) \
		openroad -exit -no_splash -threads $(THREADS) flow/handoff_spef.tcl > $(FLOW)/$(1)/handoff_spef.log 2>&1 \
		|| { tail -5 $(FLOW)/$(1)/handoff_spef.log; exit 1; }
	@$$(call log_run,done handoff parasitics $(1))
	$$(call layout,$(1),handoff,handoff_slow,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=slow HANDOFF_MODE=func)
	$$(call layout,$(1),handoff,handoff_typ,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=typ HANDOFF_MODE=func)
	$$(call layout,$(1),handoff,handoff_fast,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=fast HANDOFF_MODE=func)
	$$(call layout,$(1),handoff,handoff_shift_slow,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=slow HANDOFF_MODE=shift)
	$$(call layout,$(1),handoff,handoff_shift_typ,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=typ HANDOFF_MODE=shift)
	$$(call layout,$(1),handoff,handoff_shift_fast,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=fast HANDOFF_MODE=shift)
	$$(call layout,$(1),handoff_sdc,handoff_sdc_func,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_MODE=func)
	$$(call layout,$(1),handoff_sdc,handoff_sdc_shift,HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_MODE=shift)

$(HANDOFF)/$(1)/$(1).gds: $(FLOW)/$(1)/$(1).gds
	@mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@
endef

$(eval $(call handoff_level,rrf_partition,,))
$(eval $(call handoff_level,rrf_core,$(VIEWS)/rrf_partition.lef,$(PARTITION_VIEW_FILES)))

# Check every view against its layout, then write the manifest
HANDOFF_CHECK = python3 flow/handoff_manifest.py --run-log $(FLOW)/run.log --signoff build/signoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level)_shift.sdc $(HANDOFF)/$(level)/$(level).gds)
	$(HANDOFF_CHECK) $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF)/$(level)=$(FLOW)/$(level)/6_final.def) \
		--manifest $(HANDOFF)/MANIFEST.txt

# The check must refuse a partition's views with the netlist missing and the slow SPEF empty
HANDOFF_BAD := build/handoff-selftest/rrf_partition
handoff-selftest: $(HANDOFF)/rrf_partition/rrf_partition_shift.sdc $(HANDOFF)/rrf_partition/rrf_partition.gds
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for view in $(CURDIR)/$(HANDOFF)/rrf_partition/*; do ln -s $$view $(HANDOFF_BAD)/; done
	rm $(HANDOFF_BAD)/rrf_partition.v $(HANDOFF_BAD)/rrf_partition_slow.spef
	touch $(HANDOFF_BAD)/rrf_partition_slow.spef
	@echo "handoff-selftest: expecting the check to fail on a missing netlist and an empty SPEF"
	@if $(HANDOFF_CHECK) --level rrf_partition=$(HANDOFF_BAD)=$(PART)/6_final.def \
		--manifest $(HANDOFF_BAD)/MANIFEST.txt > $(HANDOFF_BAD)/check.log 2>&1; then \
		cat $(HANDOFF_BAD)/check.log; echo "FAIL: the check passed views with a missing and an empty file"; exit 1; \
	fi
	@cat $(HANDOFF_BAD)/check.log
	@grep -q "rrf_partition.v is missing" $(HANDOFF_BAD)/check.log && grep -q "rrf_partition_slow.spef is empty" $(HANDOFF_BAD)/check.log \
		|| { echo "FAIL: the check failed for another reason"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/MANIFEST.txt || { echo "FAIL: a manifest was written"; exit 1; }
	@echo "PASS: the check refused the missing netlist and the empty SPEF, as it must"

# Trial of the views as the chip team takes them: each level timed in sta from its hand-off files
# against its sign-off run, and each LEF's pins and outline against its GDS in KLayout
HANDOFF_JOBS ?= 6
HANDOFF_PINS = python3 checks/handoff_pins.py
.PHONY: handoff-trial handoff-trial-selftest

handoff-trial: handoff
	python3 checks/handoff_timing.py --handoff $(HANDOFF) --top rrf_partition --block none \
		--signoff $(CHECK_PART_SIGNOFF) --work $(HANDOFF)/trial/rrf_partition --jobs $(HANDOFF_JOBS)
	python3 checks/handoff_timing.py --handoff $(HANDOFF) --signoff $(CHECK_TOP_SIGNOFF) --work $(HANDOFF)/trial/rrf_core \
		--jobs $(HANDOFF_JOBS)
	$(HANDOFF_PINS) $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF)/$(level)/$(level).lef=$(HANDOFF)/$(level)/$(level).gds)

# The pin comparison must catch a partition LEF whose first pin is moved by one micron
handoff-trial-selftest: $(HANDOFF)/rrf_partition/rrf_partition_shift.sdc $(HANDOFF)/rrf_partition/rrf_partition.gds
	@mkdir -p $(HANDOFF_BAD)
	awk '!moved && $$1 == "RECT" { $$2 += 1; $$4 += 1; moved = 1 } { print }' $(HANDOFF)/rrf_partition/rrf_partition.lef \
		> $(HANDOFF_BAD)/moved_pin.lef
	@echo "handoff-trial-selftest: expecting the pin comparison to fail on a moved pin"
	@if $(HANDOFF_PINS) --level rrf_partition=$(HANDOFF_BAD)/moved_pin.lef=$(HANDOFF)/rrf_partition/rrf_partition.gds \
		> $(HANDOFF_BAD)/pins.log 2>&1; then \
		cat $(HANDOFF_BAD)/pins.log; echo "FAIL: the comparison passed a moved pin"; exit 1; \
	fi
	@cat $(HANDOFF_BAD)/pins.log
	@grep -q "^MISS rrf_partition: pin bist_done has" $(HANDOFF_BAD)/pins.log || { echo "FAIL: the comparison failed for another reason"; exit 1; }
	@echo "PASS: the pin comparison found the moved pin, as it must"

# Constraints and taps of each placed level, before routing
early-rrf_partition: $(PART)/3_3_place.odb
	signoff run $(SIGNOFF_DIR)/rrf_partition.toml --early $(PART)/3_3_place.def

early-rrf_core: $(TOP)/3_3_place.odb
	signoff run $(SIGNOFF_DIR)/rrf_core.toml --early $(TOP)/3_3_place.def

# Floorplan and scan targets of the placed levels
# Worst setup path out of each pitch stage of the top, on its final routes
.PHONY: pitch-paths
pitch-paths: $(TOP)/pitch_paths.txt

$(TOP)/pitch_paths.stamp: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb $(TOP)/5_4_eco_func.spef flow/pitch_paths.tcl flow/rrf_core.tcl $(COMMON)

$(TOP)/pitch_paths.txt: $(TOP)/pitch_paths.stamp
	$(call layout,rrf_core,pitch_paths,pitch_paths)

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
SIGNOFF_JOBS ?= 6
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
.PHONY: signoff-function pictures

# Both levels at once, each with its own log beside its folder
signoff-function:
	@mkdir -p build/signoff
	@echo "signoff-function: both levels, logs build/signoff/function_rrf_partition.log and function_rrf_core.log"
	@signoff run $(SIGNOFF_DIR)/rrf_partition.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) \
		--out build/signoff/function_rrf_partition > build/signoff/function_rrf_partition.log 2>&1 & partition_pid=$$!; \
	signoff run $(SIGNOFF_DIR)/rrf_core.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) \
		--out build/signoff/function_rrf_core > build/signoff/function_rrf_core.log 2>&1; core=$$?; \
	wait $$partition_pid; partition=$$?; \
	cat build/signoff/function_rrf_partition.log build/signoff/function_rrf_core.log; \
	[ $$partition -eq 0 ] && [ $$core -eq 0 ]

# Floorplan picture of the top from its final DEF: cells coloured by the region of the strip
# they belong to, partitions, SRAMs and supply taps, labelled
FLOORPLAN_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef) $(VIEWS)/rrf_partition.lef
.PHONY: floorplan-picture

$(TOP)/floorplan.png: $(TOP)/6_final.odb $(PART)/6_final.odb flow/floorplan_picture.py $(VIEWS)/rrf_partition.lef
	klayout -zz -r flow/floorplan_picture.py -rd def_file=$(TOP)/6_final.def -rd top_name=rrf_core \
		-rd block_def=$(PART)/6_final.def -rd lefs="$(FLOORPLAN_LEFS)" -rd width=1600 -rd out=$@

floorplan-picture: $(TOP)/floorplan.png
	cp $< doc/images/rrf_core_floorplan.png
	@echo "doc/images/rrf_core_floorplan.png is generated by flow/floorplan_picture.py from $(TOP)/6_final.def; commit it as it is"

# Layout pictures of the placed levels, for the documents
pictures: floorplan-picture $(PART)/3_3_place.odb $(TOP)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART)/3_3_place.def PICTURE_WIDTH=900 \
		PICTURE_PNG=doc/images/rrf_partition_place.png openroad -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/3_3_place.def PICTURE_WIDTH=1200 \
		PICTURE_LEFS=$(VIEWS)/rrf_partition.lef \
		PICTURE_PNG=doc/images/rrf_core_place.png openroad -exit -no_splash flow/picture.tcl

# Sign-off of every level from the layouts, then the project's own scripts. The partition's run,
# and then the top's, which reads the partition's report, go beside the scripts that need no
# sign-off report; the power and timing scripts read both reports. Every step runs; the target
# fails when any of them failed. SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_LOG := build/signoff/logs
SIGNOFF_EARLY_CHECKS := equiv scan-shift bist-netlist route-check xcheck xcheck-selftest xcheck-netlist \
	xcheck-netlist-selftest bench-random bench-random-selftest bench-faults bench-faults-selftest \
	build-budget check-floorplan antenna-strict antenna-strict-selftest pitch-paths
SIGNOFF_LATE_CHECKS := flat-timing flat-timing-selftest power-targets power-targets-selftest layout-figures \
	layout-figures-selftest flat-drop flat-drop-selftest power-reports power-reports-selftest \
	handoff handoff-selftest handoff-trial handoff-trial-selftest

.PHONY: signoff signoff-levels signoff-early-checks signoff-late-checks

signoff: gds
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	$(MAKE) --no-print-directory signoff-early-checks > $(SIGNOFF_LOG)/early_checks.log 2>&1 & early_pid=$$!; \
	signoff run $(SIGNOFF_DIR)/rrf_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/full_rrf_partition || status=1; \
	signoff run $(SIGNOFF_DIR)/rrf_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/full_rrf_core || status=1; \
	wait $$early_pid || status=1; \
	echo "signoff: scripts beside the levels' runs"; cat $(SIGNOFF_LOG)/early_checks.log; \
	$(MAKE) --no-print-directory signoff-late-checks || status=1; \
	grep -h '^signoff-checks:' $(SIGNOFF_LOG)/early_checks.log; \
	exit $$status

# Each script runs, whatever the one before gave; a line per script says how it ended.
signoff-early-checks signoff-late-checks:
	@failed=0; \
	for target in $(if $(filter signoff-early-checks,$@),$(SIGNOFF_EARLY_CHECKS),$(SIGNOFF_LATE_CHECKS)); do \
		if $(MAKE) --no-print-directory $$target; then \
			echo "signoff-checks: $$target passes"; \
		else \
			echo "signoff-checks: $$target FAILS"; failed=$$(( failed + 1 )); \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# What CI runs. The sign-off of the function needs no layout, so it runs beside the flow
# on its own threads; its log follows the flow's. The testbench's own builds compile on
# about one core each for up to 20 minutes, so each runs in a make of its own (this file
# is not parallel), beside the flow, before the checks that use them.
CI_LOG := build/ci
CI_BUILDS := $(BENCH_PROBE_DIR)/$(BENCH_TOP) $(BENCH_FAULT_DIR)/$(BENCH_TOP) \
	$(BENCH_FAULT_SELFTEST_DIR)/$(BENCH_TOP)
.PHONY: ci ci-layout
ci:
	@mkdir -p $(CI_LOG)
	@echo "ci: function sign-off in the background, log $(CI_LOG)/signoff-function.log"
	@$(MAKE) --no-print-directory signoff-function > $(CI_LOG)/signoff-function.log 2>&1 & function_pid=$$!; \
	builds_pids=""; \
	for build in $(CI_BUILDS); do \
	  log=$(CI_LOG)/build_$$(echo $$build | tr / _).log; \
	  echo "ci: $$build in the background, log $$log"; \
	  $(MAKE) --no-print-directory $$build > $$log 2>&1 & builds_pids="$$builds_pids $$!"; \
	done; \
	status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	for pid in $$builds_pids; do wait $$pid || { status=1; echo "ci: a testbench build failed"; }; done; \
	echo "ci: testbench builds"; cat $(CI_LOG)/build_*.log; \
	$(MAKE) --no-print-directory ci-layout || status=1; \
	wait $$function_pid || { status=1; echo "ci: the function sign-off failed"; }; \
	echo "ci: function sign-off"; cat $(CI_LOG)/signoff-function.log; \
	exit $$status

ci-layout: model-check build-budget build-budget-selftest bench-cases-check bench-peak bench-peak-selftest \
	xcheck xcheck-selftest bench-random \
	bench-random-selftest bench-faults bench-faults-selftest ci-flow route-check \
	route-check-selftest early check-floorplan check-floorplan-selftest equiv equiv-selftest \
	scan-shift scan-shift-selftest bist-netlist xcheck-netlist xcheck-netlist-selftest
