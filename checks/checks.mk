# Checks of the routed levels beyond the sign-off

CHECKS_DIR     ?= build/checks
CHECK_THREADS  ?= 4
CHECK_STAMP    ?= flow/stamp.sh
CHECK_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_TECH_LEF ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CHECK_SRAMS    := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CHECK_CORNERS  := slow fast
CHECK_SIGNOFF_CORNER_slow := slow_1p08V_125C
CHECK_SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Routed levels: the flow's databases and the sign-off runs made on them
CHECK_PART_DIR     ?= build/flow/rrf_partition
CHECK_TOP_DIR      ?= build/flow/rrf_core
CHECK_PART_DEF     ?= $(CHECK_PART_DIR)/6_final.def
CHECK_TOP_DEF      ?= $(CHECK_TOP_DIR)/6_final.def
CHECK_PART_VIEWS   ?= $(CHECK_PART_DIR)/views
CHECK_PART_SIGNOFF ?= build/signoff/full_rrf_partition
CHECK_TOP_SIGNOFF  ?= build/signoff/full_rrf_core

# Parasitics of each corner: the sign-off's extraction at that corner where the sign-off read this very layout,
# else the flow's. Each comparison runs once, and only when a target needs it.
check_same = $(shell python3 checks/same_layout.py $(1) $(2) 2>/dev/null && echo same)
CHECK_PART_SIGNED = $(eval CHECK_PART_SIGNED := $(call check_same,$(CHECK_PART_SIGNOFF)/layout/final.def,$(CHECK_PART_DEF)))$(CHECK_PART_SIGNED)
CHECK_TOP_SIGNED = $(eval CHECK_TOP_SIGNED := $(call check_same,$(CHECK_TOP_SIGNOFF)/layout/final.def,$(CHECK_TOP_DEF)))$(CHECK_TOP_SIGNED)

# The flow's newest extraction of the corner or of all corners, leaving out the copies from before an ECO.
# $(call check_spef,layout folder,sign-off folder,corner,same layout)
check_flow_spef = $(shell ls -t $(1)/5_*.spef 2>/dev/null | grep -v -e '_before' \
  $(foreach other,$(filter-out $(2),$(CHECK_CORNERS) typ),-e '_$(other).spef') | head -1)
check_spef = $(firstword $(if $(4),$(wildcard $(2)/parasitics/$(CHECK_SIGNOFF_CORNER_$(3)).spef)) \
  $(call check_flow_spef,$(1),$(3)) $(1)/5_2_route.spef)
CHECK_PART_SPEF_slow ?= $(call check_spef,$(CHECK_PART_DIR),$(CHECK_PART_SIGNOFF),slow,$(CHECK_PART_SIGNED))
CHECK_PART_SPEF_fast ?= $(call check_spef,$(CHECK_PART_DIR),$(CHECK_PART_SIGNOFF),fast,$(CHECK_PART_SIGNED))
CHECK_TOP_SPEF_slow  ?= $(call check_spef,$(CHECK_TOP_DIR),$(CHECK_TOP_SIGNOFF),slow,$(CHECK_TOP_SIGNED))
CHECK_TOP_SPEF_fast  ?= $(call check_spef,$(CHECK_TOP_DIR),$(CHECK_TOP_SIGNOFF),fast,$(CHECK_TOP_SIGNED))

.PHONY: flat-timing flat-timing-selftest power-targets power-targets-selftest flat-drop flat-drop-selftest layout-figures \
  layout-figures-selftest xcheck-netlist xcheck-netlist-selftest checks checks-selftest power-reports power-reports-selftest

checks: flat-timing power-targets flat-drop power-reports layout-figures xcheck-netlist antenna-strict
checks-selftest: flat-timing-selftest power-targets-selftest flat-drop-selftest power-reports-selftest \
  layout-figures-selftest xcheck-netlist-selftest antenna-strict-selftest

# Netlists of both levels from their DEFs, without fill
CHECK_NETLISTS := $(CHECKS_DIR)/netlist/rrf_core.v $(CHECKS_DIR)/netlist/rrf_partition.v

$(CHECKS_DIR)/netlist/rrf_partition.stamp: FORCE
	@mkdir -p $(@D)
	@$(CHECK_STAMP) $@ $(CHECK_PART_DEF) checks/netlist.tcl

$(CHECKS_DIR)/netlist/rrf_core.stamp: FORCE
	@mkdir -p $(@D)
	@$(CHECK_STAMP) $@ $(CHECK_TOP_DEF) $(CHECK_PART_VIEWS)/rrf_partition.lef checks/netlist.tcl

$(CHECKS_DIR)/netlist/rrf_partition.v: $(CHECKS_DIR)/netlist/rrf_partition.stamp
	NETLIST_DEF=$(CHECK_PART_DEF) NETLIST_LEFS= NETLIST_OUT=$@ \
	  openroad -exit -no_splash -threads 1 checks/netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@tail -1 $@.log

$(CHECKS_DIR)/netlist/rrf_core.v: $(CHECKS_DIR)/netlist/rrf_core.stamp
	NETLIST_DEF=$(CHECK_TOP_DEF) NETLIST_LEFS=$(CHECK_PART_VIEWS)/rrf_partition.lef NETLIST_OUT=$@ \
	  openroad -exit -no_splash -threads 1 checks/netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@tail -1 $@.log

# Flat timing: both modes at both corners, one session each
FLAT_SDC ?= constraints/rrf_core.sdc
FLAT_ARGS = --top-netlist $(CHECKS_DIR)/netlist/rrf_core.v --block-netlist $(CHECKS_DIR)/netlist/rrf_partition.v \
  $(foreach corner,$(CHECK_CORNERS),--corner $(corner):$(CHECK_TOP_SPEF_$(corner)):$(CHECK_PART_SPEF_$(corner))) \
  --work $(CHECKS_DIR)/flat --jobs $(CHECK_THREADS) --block-signoff $(CHECK_PART_SIGNOFF)/report.json \
  --top-signoff $(CHECK_TOP_SIGNOFF)/report.json

flat-timing: $(CHECK_NETLISTS)
	@echo "flat-timing: $(CHECK_TOP_DEF) with four copies of $(CHECK_PART_DEF)"
	python3 checks/flat_timing.py $(FLAT_ARGS) --mode func --mode shift --sdc $(FLAT_SDC) \
	  --report $(CHECKS_DIR)/flat_timing.rpt

# The check must fail on constraints whose func period is cut to 5 ns
flat-timing-selftest: $(CHECK_NETLISTS)
	@mkdir -p $(CHECKS_DIR)/selftest
	sed 's/? 40.0 : 6.45}/? 40.0 : 5.0}/' constraints/rrf_core.sdc > $(CHECKS_DIR)/selftest/rrf_core_tight.sdc
	@grep -q ': 5.0}' $(CHECKS_DIR)/selftest/rrf_core_tight.sdc || { echo "FAIL: the period line was not found"; exit 1; }
	@echo "flat-timing-selftest: expecting negative setup slack with a 5 ns period"
	@if python3 checks/flat_timing.py $(FLAT_ARGS) --tag selftest --mode func --sdc $(CHECKS_DIR)/selftest/rrf_core_tight.sdc \
	    --report $(CHECKS_DIR)/selftest/flat_timing.rpt > $(CHECKS_DIR)/selftest/flat_timing.out 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/flat_timing.out; echo "FAIL: flat timing passed a 5 ns period"; exit 1; fi
	@grep "FAIL: setup slack" $(CHECKS_DIR)/selftest/flat_timing.out || \
	  { cat $(CHECKS_DIR)/selftest/flat_timing.out; echo "FAIL: flat timing failed for another reason"; exit 1; }
	@echo "PASS: flat timing failed on the tightened constraints, as it must"

# Current density, feed points, drop maps and the levels' drop at 1.25 times the workload's power
POWER_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAMS:%=$(CHECK_KIT)/sg13g2_sram/lef/%.lef) \
  $(CHECK_PART_VIEWS)/rrf_partition.lef
POWER_ARGS = $(foreach lef,$(POWER_LEFS),--lef $(lef)) $(CHECK_SRAMS:%=--estimate-macro %) --pictures $(CHECKS_DIR)/pictures

power-targets:
	@echo "power-targets: grid analyses in $(CHECK_PART_SIGNOFF) and $(CHECK_TOP_SIGNOFF)"
	python3 checks/power_targets.py --level rrf_partition=$(CHECK_PART_SIGNOFF)=1.0=$(CHECK_PART_DEF) \
	  --level rrf_core=$(CHECK_TOP_SIGNOFF)=0.6=$(CHECK_TOP_DEF) \
	  --tech-lef $(CHECK_TECH_LEF) $(POWER_ARGS) --report $(CHECKS_DIR)/power_targets.rpt

# The check must fail on the partition with every current limit of the LEF quartered
power-targets-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	awk '$$1 == "DCCURRENTDENSITY" && $$2 == "AVERAGE" { $$3 = $$3 / 4 } { print }' $(CHECK_TECH_LEF) \
	  > $(CHECKS_DIR)/selftest/quarter_limits.lef
	@echo "power-targets-selftest: expecting a current over 70% of quartered limits"
	@if python3 checks/power_targets.py --level rrf_partition=$(CHECK_PART_SIGNOFF)=1.0=$(CHECK_PART_DEF) \
	    --tech-lef $(CHECKS_DIR)/selftest/quarter_limits.lef $(POWER_ARGS) \
	    --report $(CHECKS_DIR)/selftest/power_targets.rpt > $(CHECKS_DIR)/selftest/power_targets.out 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/power_targets.out; echo "FAIL: the power targets passed quartered limits"; exit 1; fi
	@grep "of its limit" $(CHECKS_DIR)/selftest/power_targets.out || \
	  { tail -20 $(CHECKS_DIR)/selftest/power_targets.out; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the power targets failed on quartered limits, as they must"

# One drop analysis of the top with its four partitions flat, each cell at 1.25 times its sign-off power
FLAT_DROP_LEFS = $(CHECK_TECH_LEF) $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_SRAMS:%=$(CHECK_KIT)/sg13g2_sram/lef/%.lef)
FLAT_DROP_ARGS = --top-def $(CHECK_TOP_DEF) --block-def $(CHECK_PART_DEF) \
  --top-power $(CHECK_TOP_SIGNOFF)/power/instances.tsv --block-power $(CHECK_PART_SIGNOFF)/power/instances.tsv \
  --top-signoff $(CHECK_TOP_SIGNOFF)/report.json --block-signoff $(CHECK_PART_SIGNOFF)/report.json \
  $(foreach lef,$(FLAT_DROP_LEFS),--lef $(lef))

flat-drop:
	@echo "flat-drop: $(CHECK_TOP_DEF) with four copies of $(CHECK_PART_DEF)"
	python3 checks/flat_drop.py $(FLAT_DROP_ARGS) --work $(CHECKS_DIR)/flat_drop --report $(CHECKS_DIR)/flat_drop.rpt

# The check must fail on a grid whose TopMetal1 to TopMetal2 vias are all left out
flat-drop-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "flat-drop-selftest: expecting a failure with the taps cut off from the grid"
	@if python3 checks/flat_drop.py $(FLAT_DROP_ARGS) --drop-vias via6_7 --work $(CHECKS_DIR)/selftest/flat_drop \
	    --report $(CHECKS_DIR)/selftest/flat_drop.rpt > $(CHECKS_DIR)/selftest/flat_drop.out 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/flat_drop.out; echo "FAIL: the flat drop passed a grid cut off from its taps"; exit 1; fi
	@grep -m3 "Unconnected\|did not finish" $(CHECKS_DIR)/selftest/flat_drop.out || \
	  { tail -20 $(CHECKS_DIR)/selftest/flat_drop.out; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the flat drop failed on a grid cut off from its taps, as it must"

# Power reports at 1.25 times the workload's power: drop maps, the worst segment of each layer and the
# feed points' currents of each level and of the flat die, the latter from the flat drop run's currents
POWER_REPORTS_DIR ?= $(CHECKS_DIR)/power_reports
POWER_REPORT_ARGS = $(foreach lef,$(POWER_LEFS),--lef $(lef)) $(CHECK_SRAMS:%=--estimate-macro %) \
  --pictures $(POWER_REPORTS_DIR) --picture-size 600

power-reports: flat-drop
	@echo "power-reports: both levels' grid analyses and the flat drop run in $(CHECKS_DIR)/flat_drop"
	python3 checks/power_targets.py --level rrf_partition=$(CHECK_PART_SIGNOFF)=1.0=$(CHECK_PART_DEF) \
	  --level rrf_core=$(CHECK_TOP_SIGNOFF)=0.6=$(CHECK_TOP_DEF) --flat flat=$(CHECKS_DIR)/flat_drop \
	  --tech-lef $(CHECK_TECH_LEF) $(POWER_REPORT_ARGS) --tables $(POWER_REPORTS_DIR)/power_reports.rst \
	  --report $(POWER_REPORTS_DIR)/power_reports.rpt

# The flat die's currents must fail with every current limit of the LEF quartered
power-reports-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	awk '$$1 == "DCCURRENTDENSITY" && $$2 == "AVERAGE" { $$3 = $$3 / 4 } { print }' $(CHECK_TECH_LEF) \
	  > $(CHECKS_DIR)/selftest/quarter_limits.lef
	@echo "power-reports-selftest: expecting a current of the flat die over 70% of quartered limits"
	@if python3 checks/power_targets.py --flat flat=$(CHECKS_DIR)/flat_drop --tech-lef $(CHECKS_DIR)/selftest/quarter_limits.lef \
	    $(POWER_REPORT_ARGS) --pictures $(CHECKS_DIR)/selftest/power_reports --report $(CHECKS_DIR)/selftest/power_reports.rpt \
	    > $(CHECKS_DIR)/selftest/power_reports.out 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/power_reports.out; echo "FAIL: the power reports passed quartered limits"; exit 1; fi
	@grep "flat .*of its limit" $(CHECKS_DIR)/selftest/power_reports.out || \
	  { tail -20 $(CHECKS_DIR)/selftest/power_reports.out; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the power reports failed on quartered limits, as they must"

# Utilization, channels and clock trees of both routed levels
FIGURES_ARGS = \
  --level "name=rrf_partition,def=$(CHECK_PART_DEF),sdc=constraints/rrf_partition.sdc,spef_slow=$(CHECK_PART_SPEF_slow),spef_fast=$(CHECK_PART_SPEF_fast)" \
  --level "name=rrf_core,def=$(CHECK_TOP_DEF),sdc=constraints/rrf_core.sdc,spef_slow=$(CHECK_TOP_SPEF_slow),spef_fast=$(CHECK_TOP_SPEF_fast),lef=$(CHECK_PART_VIEWS)/rrf_partition.lef,lib_slow=$(CHECK_PART_VIEWS)/rrf_partition_slow.lib,lib_fast=$(CHECK_PART_VIEWS)/rrf_partition_fast.lib" \
  --jobs $(CHECK_THREADS)

layout-figures:
	@echo "layout-figures: $(CHECK_PART_DEF) and $(CHECK_TOP_DEF)"
	python3 checks/layout_figures.py $(FIGURES_ARGS) --work $(CHECKS_DIR)/figures --report $(CHECKS_DIR)/layout_figures.rpt

# The channel bar must catch the top's channels when it is cut to 20 um
layout-figures-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "layout-figures-selftest: expecting channels over a bar of 20 um"
	@if python3 checks/layout_figures.py $(FIGURES_ARGS) --corner slow --channel-um 20 --work $(CHECKS_DIR)/selftest/figures \
	    --report $(CHECKS_DIR)/selftest/layout_figures.rpt > $(CHECKS_DIR)/selftest/layout_figures.out 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/layout_figures.out; echo "FAIL: the figures passed a 20 um bar"; exit 1; fi
	@grep "FAIL: channel" $(CHECKS_DIR)/selftest/layout_figures.out || \
	  { tail -20 $(CHECKS_DIR)/selftest/layout_figures.out; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the figures failed on the tightened channel bar, as they must"

# Four-state run of the netlists from an unknown start, with the kit's cell and SRAM models
XCHECK_TOP_NETLIST  ?= $(CHECKS_DIR)/netlist/rrf_core.v
XCHECK_PART_NETLIST ?= $(CHECKS_DIR)/netlist/rrf_partition.v
XCHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
XCHECK_LIMIT_S ?= 600

XCHECK_CASES ?= tests/cases

# $(call xcheck_run,top netlist,log,cases folder): a shell line that leaves the exit status in code
xcheck_run = mkdir -p $(dir $(2)) && \
  timeout $(XCHECK_LIMIT_S) $(SIM_FOUR_STATE) -nospecify +define+FUNCTIONAL --top xcheck_tb $(XCHECK_MODELS) \
    $(1) $(XCHECK_PART_NETLIST) checks/xcheck_tb.sv +cases=$(or $(3),$(XCHECK_CASES)) > $(2) 2>&1; code=$$?; \
  grep -h '^xcheck:' $(2) | head -30; grep -q '^XCHECK PASS' $(2) || [ $$code -ne 0 ] || code=1

xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST)
	@echo "xcheck-netlist: control outputs after the shortest resets, $(XCHECK_TOP_NETLIST)"
	@$(call xcheck_run,$(XCHECK_TOP_NETLIST),$(CHECKS_DIR)/xcheck/run.log); \
	{ echo "Four-state run of $(XCHECK_TOP_NETLIST) with $(XCHECK_PART_NETLIST)"; \
	  grep -h '^xcheck:' $(CHECKS_DIR)/xcheck/run.log; \
	  if [ $$code -eq 0 ]; then echo "XCHECK PASS"; else echo "XCHECK FAIL (exit $$code)"; fi; } > $(CHECKS_DIR)/xcheck.rpt; \
	tail -1 $(CHECKS_DIR)/xcheck.rpt; [ $$code -eq 0 ]

# The run must fail on a top netlist whose hit_ready driver reads an undriven wire, and on case small
# with one of its expected records altered
xcheck-netlist-selftest: $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST)
	@mkdir -p $(CHECKS_DIR)/selftest
	python3 checks/open_input.py $(XCHECK_TOP_NETLIST) $(CHECKS_DIR)/selftest/rrf_core_open.v --port hit_ready
	@echo "xcheck-netlist-selftest: expecting hit_ready unknown after reset"
	@$(call xcheck_run,$(CHECKS_DIR)/selftest/rrf_core_open.v,$(CHECKS_DIR)/selftest/xcheck.log); \
	if [ $$code -eq 0 ]; then echo "FAIL: the four-state run passed a broken netlist"; exit 1; fi; \
	if ! grep -q 'ERROR hit_ready is x' $(CHECKS_DIR)/selftest/xcheck.log; then \
	  echo "FAIL: the run failed without finding hit_ready unknown"; exit 1; fi; \
	echo "PASS: the four-state run found hit_ready unknown, as it must"
	@mkdir -p $(CHECKS_DIR)/selftest/cases
	cp $(XCHECK_CASES)/small.* $(CHECKS_DIR)/selftest/cases/
	sed -i 's/^0040c06401900e90$$/0040c06401900e91/' $(CHECKS_DIR)/selftest/cases/small.rings.hex
	@grep -q '^0040c06401900e91$$' $(CHECKS_DIR)/selftest/cases/small.rings.hex || \
	  { echo "FAIL: the record to alter was not found"; exit 1; }
	@echo "xcheck-netlist-selftest: expecting record 5 of case small unlike the altered one"
	@$(call xcheck_run,$(XCHECK_TOP_NETLIST),$(CHECKS_DIR)/selftest/xcheck_record.log,$(CHECKS_DIR)/selftest/cases); \
	if [ $$code -eq 0 ]; then echo "FAIL: the four-state run passed an altered record"; exit 1; fi; \
	if ! grep -q 'ERROR record 5 is 0050c06401900e90' $(CHECKS_DIR)/selftest/xcheck_record.log; then \
	  echo "FAIL: the run failed without finding the altered record"; exit 1; fi; \
	echo "PASS: the four-state run rejected the altered record, as it must"

# The kit's antenna deck, made stricter: a diode counts on a net only where the metals up to the
# one being judged reach it, so nets across a partition's edge are judged as drawn. The deck
# is rewritten from the kit's copy at run time.
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 3
ANTENNA_DIR     := $(CHECKS_DIR)/antenna
ANTENNA_PART_GDS ?= build/flow/rrf_partition/rrf_partition.gds
ANTENNA_TOP_GDS  ?= build/flow/rrf_core/rrf_core.gds
PYTHON_KLAYOUT  ?= $(or $(PYTHON_EXE),python3)

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@grep -q '"d" => diode, var =>' $@ || { echo "antenna: the deck's ratio step was not found"; rm -f $@; exit 1; }

# $(call antenna_run,gds,top cell,name): a shell line that leaves the run's status in code.
# The deck takes a relative report path from the layout's folder, so the path is absolute.
antenna_run = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd threads=$(ANTENNA_THREADS) \
    -rd report=$(abspath $(ANTENNA_DIR))/$(3).lyrdb > $(ANTENNA_DIR)/$(3).log 2>&1; run=$$?; \
  python3 checks/antenna_report.py $(ANTENNA_DIR)/$(3).lyrdb --log $(ANTENNA_DIR)/$(3).log > $(ANTENNA_DIR)/$(3).rpt; \
  code=$$?; [ $$run -eq 0 ] || { echo "antenna: klayout exit $$run" >> $(ANTENNA_DIR)/$(3).rpt; code=1; }

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict: $(ANTENNA_DIR)/strict.drc $(ANTENNA_PART_GDS) $(ANTENNA_TOP_GDS)
	@echo "antenna-strict: the strict deck on both levels' GDS, $(ANTENNA_THREADS) threads"
	@failed=0; \
	for level in rrf_partition rrf_core; do \
	  gds=$$([ $$level = rrf_core ] && echo $(ANTENNA_TOP_GDS) || echo $(ANTENNA_PART_GDS)); \
	  $(call antenna_run,$$gds,$$level,$$level); \
	  cat $(ANTENNA_DIR)/$$level.rpt; [ $$code -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# The deck must find the nets of the top whose diodes beside the partitions are taken away
antenna-strict-selftest: $(ANTENNA_DIR)/strict.drc $(ANTENNA_TOP_GDS)
	$(PYTHON_KLAYOUT) checks/antenna_strip.py $(ANTENNA_TOP_GDS) rrf_core sg13g2_antennanp $(ANTENNA_DIR)/rrf_core_bare.gds
	@echo "antenna-strict-selftest: expecting antenna items on the top without its diodes"
	@$(call antenna_run,$(ANTENNA_DIR)/rrf_core_bare.gds,rrf_core,rrf_core_bare); \
	cat $(ANTENNA_DIR)/rrf_core_bare.rpt; \
	if [ $$code -eq 0 ]; then echo "FAIL: the strict deck passed the top without its diodes"; exit 1; fi; \
	grep -q '^antenna: Ant\.' $(ANTENNA_DIR)/rrf_core_bare.rpt || { echo "FAIL: the run failed for another reason"; exit 1; }; \
	echo "PASS: the strict deck found the nets without diodes, as it must"
