# Equivalence of the layout netlists with the RTL

VERIFY_DIR     ?= build/verify
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 2400
EQUIV_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS     := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# The last database of each level's flow, and the netlist compared with the RTL
NETLIST_DB_rrf_partition ?= build/flow/rrf_partition/6_final.odb
NETLIST_DB_rrf_core      ?= build/flow/rrf_core/6_final.odb
EQUIV_NETLIST_rrf_partition ?= $(VERIFY_DIR)/netlist/rrf_partition.v
EQUIV_NETLIST_rrf_core      ?= $(VERIFY_DIR)/netlist/rrf_core.v

# The checker refuses paths through symbolic links, and build/ is one
EQUIV_WORK = $(shell readlink -f build)/verify/equiv/$(1)

.PHONY: equiv equiv-partition equiv-core equiv-selftest netlists

# Netlists written from the layout databases
netlists: $(VERIFY_DIR)/netlist/rrf_partition.v $(VERIFY_DIR)/netlist/rrf_core.v

define write_netlist
@mkdir -p $(@D)
NETLIST_DB=$< NETLIST_OUT=$@ THREADS=$(EQUIV_THREADS) \
  laypnr -exit -no_splash -threads $(EQUIV_THREADS) tools/write_netlist.tcl > $@.log 2>&1 \
  || { tail -20 $@.log; exit 1; }
@tail -1 $@.log
endef

$(VERIFY_DIR)/netlist/rrf_partition.v: $(NETLIST_DB_rrf_partition) tools/write_netlist.tcl
	$(write_netlist)

$(VERIFY_DIR)/netlist/rrf_core.v: $(NETLIST_DB_rrf_core) tools/write_netlist.tcl
	$(write_netlist)

# Synthesis stages of the top, which guide its proof past the products of the fitter's
# accumulator. The rerun must give the netlist that was laid out, or they describe another design.
EQUIV_STAGES := $(VERIFY_DIR)/stages/rrf_core

$(EQUIV_STAGES)/stages/hints.lec: build/flow/rrf_core/synth/rrf_core.v tools/synth_stages.tcl tools/synth.tcl
	@rm -rf $(EQUIV_STAGES)
	@mkdir -p $(EQUIV_STAGES)
	@echo "equiv: synthesis stages of rrf_core"
	@SYNTH_TOP=rrf_core SYNTH_OUT=$(EQUIV_STAGES) SYNTH_STAGES=$(EQUIV_STAGES)/stages SYNTH_FILES="$(FLOW_RTL)" \
	  SYNTH_SDC=constraints/rrf_core.sdc SYNTH_BLOCK_LIBS=build/flow/rrf_partition/views/rrf_partition_slow.lib \
	  SYNTH_BLACKBOX=rrf_partition SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(EQUIV_THREADS) \
	  gatesyn tools/synth_stages.tcl > $(EQUIV_STAGES).log 2>&1 || { tail -20 $(EQUIV_STAGES).log; exit 1; }
	@cmp -s $(EQUIV_STAGES)/rrf_core.v $< \
	  || { echo "equiv: the netlist of the stages' run differs from $<"; exit 1; }

# $(call equiv_prepare,level,netlist,black boxes,work folder,more job options)
# The scan outputs are stitched in layout, so both sides lose them and scan_en is held at 0.
define equiv_prepare
@rm -rf $(call EQUIV_WORK,$(4))
@mkdir -p $(call EQUIV_WORK,$(4))/in
@echo "equiv: reference of $(1) from the RTL"
@gatesyn ref --top $(1) $(foreach box,$(3),--blackbox $(box)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(call EQUIV_WORK,$(4))/in/reference.findings --threads $(EQUIV_THREADS) \
  -o $(call EQUIV_WORK,$(4))/in/reference.v \
  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))') \
  > $(call EQUIV_WORK,$(4))/reference.log 2>&1 || { tail -20 $(call EQUIV_WORK,$(4))/reference.log; exit 1; }
@python3 tools/eqcheck_job.py --design designs/$(1).json --netlist $(2) --work $(call EQUIV_WORK,$(4)) \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --drop-port scan_out --hold scan_en=0 \
  --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) $(5)
endef

# $(call equiv_run,work folder): a shell line that leaves the exit status in code.
# The outer time limit catches a run that overstays its own budget.
equiv_run = cd $(call EQUIV_WORK,$(1)) && start=$$(date +%s); \
  timeout $$(( $(EQUIV_WALL_S) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1; code=$$?; \
  echo "equiv: $(1) exit $$code after $$(( $$(date +%s) - start )) s ($(call EQUIV_WORK,$(1)))"; \
  grep -h -e 'Found difference' -e 'diagnosis: suspect' -e 'Verdict' eqcheck.out | head -8 | cut -c1-400

equiv: equiv-partition equiv-core

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget
equiv-partition: $(EQUIV_NETLIST_rrf_partition)
	$(call equiv_prepare,rrf_partition,$<,,rrf_partition,)
	@echo "equiv: proving rrf_partition against its RTL (budget $(EQUIV_WALL_S) s)"
	@$(call equiv_run,rrf_partition); [ $$code -eq 0 ]

# The top keeps the partition as a black box, compared at its pins
equiv-core: $(EQUIV_NETLIST_rrf_core) $(EQUIV_STAGES)/stages/hints.lec
	$(call equiv_prepare,rrf_core,$<,rrf_partition,rrf_core,--hints $(EQUIV_STAGES)/stages)
	@echo "equiv: proving rrf_core against its RTL (budget $(EQUIV_WALL_S) s)"
	@$(call equiv_run,rrf_core); [ $$code -eq 0 ]

# The check must find a difference in the partition's netlist with one gate changed
equiv-selftest: $(EQUIV_NETLIST_rrf_partition)
	@echo "equiv-selftest: expecting a difference in a netlist with one output buffer made an inverter"
	$(call equiv_prepare,rrf_partition,$<,,selftest,--change-gate)
	@$(call equiv_run,selftest); \
	if [ $$code -eq 1 ]; then echo "PASS: the check found the changed gate, as it must"; \
	else echo "FAIL: exit $$code on a changed netlist, where 1 (a difference) was expected"; exit 1; fi
