# Testbench build and runs

BENCH_DIR     ?= build/tb/bench
BENCH_PERIOD  ?= 6.45
BENCH_JOBS    ?= 2
BENCH_LIMIT_S ?= 40
BENCH_DESIGN   ?= designs/rrf_core.json
BENCH_CASES   ?= tests/cases

BENCH_TOP   := rrf_tb
BENCH_FILES := tb/rrf_tb_hits.sv tb/rrf_tb_rings.sv tb/rrf_tb_ahb.sv tb/rrf_tb_tap.sv tb/rrf_tb.sv
# The sign-off takes at most 12 runs, so bist goes on to the signature read-back at slow
# clocks (+test=sigselect alone) and to a start written again while BIST runs
# (+test=restart alone), and teststart to the TAP's updates with tck stopped
# (+test=tapupdate alone) and to a selection written with that start (+test=restartsig alone),
# and resets to BIST starts written while rst_n is low, also at 40 ns (+test=resetwrite alone).
BENCH_RUNS  ?= workload cycles caps claims order backtoback spread reconfig ahb bist resets teststart

# RTL as the design file lists it, else every file in rtl/ with the package first
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/rrf_pkg.sv $(filter-out rtl/rrf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# kit models of the SRAM macros, when the RTL instantiates them
BENCH_SRAM_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM_USED   := $(shell grep -l RM_IHPSG13 $(BENCH_RTL) 2>/dev/null)
BENCH_MODELS ?= $(if $(BENCH_SRAM_USED),$(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                 $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_DEFINES ?= $(if $(BENCH_SRAM_USED),+define+FUNCTIONAL)

# The sign-off brings its own kit cell models; these builds take the bench's clock gate model.
BENCH_CELLS ?= $(if $(shell grep -l sg13g2_slgcp_1 $(BENCH_RTL) 2>/dev/null),tb/sg13g2_slgcp_1.sv)

BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_FILES)
BENCH_CASE_ARG := $(if $(filter tests/cases,$(BENCH_CASES)),,+cases=$(BENCH_CASES))

.PHONY: bench xcheck xcheck-selftest bench-random bench-random-selftest bench-faults bench-faults-selftest

# $(call bench_build,folder,sources): the bench binary folder/$(BENCH_TOP)
bench_build = mkdir -p $(1) && echo "bench: building $(BENCH_TOP) from $(words $(2)) files in $(1)" && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module $(BENCH_TOP) $(BENCH_DEFINES) -j $(BENCH_JOBS) \
    --Mdir $(1)/obj -o ../$(BENCH_TOP) $(2) > $(1)/build.log 2>&1 \
    || { tail -n 30 $(1)/build.log; exit 1; }

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_SOURCES)
	@$(call bench_build,$(BENCH_DIR),$(BENCH_SOURCES))

# Each run passes when its last line of its own (not Verilator's report) is BENCH PASS.
bench: $(BENCH_DIR)/$(BENCH_TOP)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) +test=$$run $(BENCH_CASE_ARG) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + ms )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    printf 'bench: %-12s pass  %6d ms\n' $$run $$ms; \
	  else \
	    printf 'bench: %-12s FAIL  %6d ms  (%s)\n' $$run $$ms $$log; \
	    grep -m 3 -e '%Error' -e 'BENCH FAIL' $$log | sed 's/^/       /'; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	done; \
	echo "bench: $$failed failed, all runs together $$total ms (limit $(BENCH_LIMIT_S) s)"; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log | sed 's/^/bench: /'; \
	[ $$failed -eq 0 ] && [ $$total -lt $$(( $(BENCH_LIMIT_S) * 1000 )) ]

# The four-state simulator's command line lives with the other tool settings.
-include tools/sim.mk
XCHECK_ARGS ?=

# The test start runs in four states too, since it holds scan_en through BIST in test mode
XCHECK_RUNS ?= xcheck teststart

xcheck:
	@mkdir -p $(BENCH_DIR)
	@if [ -z "$(SIM_FOUR_STATE)" ]; then echo "xcheck: SIM_FOUR_STATE is not set (tools/sim.mk)"; exit 1; fi
	@echo "xcheck: four-state runs ($(XCHECK_RUNS)), control outputs must be known after the minimum reset"
	@failed=0; \
	for run in $(XCHECK_RUNS); do \
	  log=$(BENCH_DIR)/xcheck$$([ $$run = xcheck ] || echo _$$run).log; \
	  $(SIM_FOUR_STATE) $(BENCH_DEFINES) --top $(BENCH_TOP) $(BENCH_SOURCES) \
	    +test=$$run $(BENCH_CASE_ARG) $(XCHECK_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep -e 'unknown control' -e 'Error' $$log | head -n 5; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "xcheck: $$run pass"; \
	  else echo "xcheck: $$run FAIL (exit $$code, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# The run must fail on case small with one of its expected records altered
XCHECK_SELFTEST_DIR ?= $(BENCH_DIR)/selftest

xcheck-selftest:
	@mkdir -p $(XCHECK_SELFTEST_DIR)/cases
	cp tests/cases/small.* $(XCHECK_SELFTEST_DIR)/cases/
	sed -i 's/^0040c06401900e90$$/0040c06401900e91/' $(XCHECK_SELFTEST_DIR)/cases/small.rings.hex
	@grep -q '^0040c06401900e91$$' $(XCHECK_SELFTEST_DIR)/cases/small.rings.hex || \
	  { echo "FAIL: the record to alter was not found"; exit 1; }
	@echo "xcheck-selftest: expecting a record of event 4 unlike the altered one"
	@if $(MAKE) --no-print-directory xcheck BENCH_CASES=$(XCHECK_SELFTEST_DIR)/cases \
	    BENCH_DIR=$(XCHECK_SELFTEST_DIR) > $(XCHECK_SELFTEST_DIR)/xcheck.out 2>&1; then \
	  cat $(XCHECK_SELFTEST_DIR)/xcheck.out; echo "FAIL: the four-state run passed an altered record"; exit 1; fi
	@grep -m1 'ring record .* of bench event 4: got' $(XCHECK_SELFTEST_DIR)/xcheck.log || \
	  { tail -n 20 $(XCHECK_SELFTEST_DIR)/xcheck.log; echo "FAIL: the run failed for another reason"; exit 1; }
	@echo "PASS: the four-state run rejected the altered record, as it must"

# Two-state runs from a random start in every register and macro word, each seed on every run
BENCH_RANDOM_SEEDS ?= 1 2
BENCH_RANDOM_RUNS  ?= $(BENCH_RUNS)
BENCH_RANDOM_DIR   ?= $(BENCH_DIR)/random

# $(call bench_random,sources,runs,seeds,folder): a shell loop that leaves the number of failed runs in failed
bench_random = failed=0; \
  for seed in $(3); do \
    for run in $(2); do \
      log=$(4)/$$run.$$seed.log; \
      start=$$(date +%s%N); \
      $(call sim_two_state_random,$$seed) $(BENCH_DEFINES) --top $(BENCH_TOP) $(1) \
        +test=$$run $(BENCH_CASE_ARG) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
      code=$$?; \
      ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
      last=$$(grep -v '^- ' $$log | tail -n 1); \
      if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
        printf 'bench-random: seed %-3s %-12s pass  %6d ms\n' $$seed $$run $$ms; \
      else \
        printf 'bench-random: seed %-3s %-12s FAIL  %6d ms  (%s)\n' $$seed $$run $$ms $$log; \
        grep -m 3 -e 'ERROR' -e 'Error' $$log | sed 's/^/       /'; \
        failed=$$(( failed + 1 )); \
      fi; \
    done; \
  done

bench-random:
	@mkdir -p $(BENCH_RANDOM_DIR)
	@if [ -z "$(call sim_two_state_random,1)" ]; then echo "bench-random: sim_two_state_random is not set (tools/sim.mk)"; exit 1; fi
	@echo "bench-random: two-state runs, every register and macro word random at the start, seeds $(BENCH_RANDOM_SEEDS)"
	@$(call bench_random,$(BENCH_SOURCES),$(BENCH_RANDOM_RUNS),$(BENCH_RANDOM_SEEDS),$(BENCH_RANDOM_DIR)); \
	echo "bench-random: $$failed failed"; [ $$failed -eq 0 ]

# The runs must fail on a loader that no longer clears the owner words of an event's hits
bench-random-selftest:
	@mkdir -p $(BENCH_RANDOM_DIR)/selftest
	sed 's/assign owner_clear_valid = sorting;/assign owner_clear_valid = 1'"'"'b0;/' rtl/rrf_hit_loader.sv \
	  > $(BENCH_RANDOM_DIR)/selftest/rrf_hit_loader.sv
	@grep -q "owner_clear_valid = 1'b0;" $(BENCH_RANDOM_DIR)/selftest/rrf_hit_loader.sv || \
	  { echo "FAIL: the owner clear was not found"; exit 1; }
	@echo "bench-random-selftest: expecting wrong records with stale owner words"
	@$(call bench_random,$(subst rtl/rrf_hit_loader.sv,$(BENCH_RANDOM_DIR)/selftest/rrf_hit_loader.sv,$(BENCH_SOURCES)),small,1,$(BENCH_RANDOM_DIR)/selftest); \
	if [ $$failed -eq 0 ]; then echo "FAIL: the random runs passed a loader without the owner clear"; exit 1; fi
	@grep -m1 'ring record' $(BENCH_RANDOM_DIR)/selftest/small.1.log || \
	  { tail -n 20 $(BENCH_RANDOM_DIR)/selftest/small.1.log; echo "FAIL: the run failed for another reason"; exit 1; }
	@echo "PASS: the random runs found the stale owner words, as they must"

# Memory faults through the TAP. The injector forces read data inside the macros, which the
# sign-off's bench may not do and which its flattened builds could not resolve, so this run
# has a build of its own and is not among the sign-off's runs.
BENCH_FAULT_DIR     ?= $(BENCH_DIR)/faults
BENCH_FAULT_SOURCES := $(BENCH_SOURCES) tb/rrf_tb_faults.sv

# $(call bench_fault_run,folder[,run]): a shell line that leaves the run's status in code
bench_fault_run = run=$(if $(2),$(2),bistfault); start=$$(date +%s%N); \
  $(1)/$(BENCH_TOP) +test=$$run $(BENCH_CASE_ARG) +period_ns=$(BENCH_PERIOD) > $(1)/$$run.log 2>&1; \
  code=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $(1)/$$run.log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/$$run.log; then \
    code=0; else code=1; fi; \
  grep -e "$$run: " -e '%Error' $(1)/$$run.log | grep -v 'Verilog .stop' | sed 's/^/bench-faults: /'; \
  echo "bench-faults: $$run exit $$code after $$ms ms ($(1)/$$run.log)"

$(BENCH_FAULT_DIR)/$(BENCH_TOP): $(BENCH_FAULT_SOURCES)
	@$(call bench_build,$(BENCH_FAULT_DIR),$(BENCH_FAULT_SOURCES))

# The second run asserts rst_n in the first tck cycles after a failed BIST: done must never
# read 1 with fail 0, nor SIG_DATA a cleared register while sig_ready reads 1. The third
# starts a failed BIST again while it runs and around its end, and polls BIST_STATUS at every
# tck phase: done must read 0 until the second BIST has ended, and never 1 with fail 0.
bench-faults: $(BENCH_FAULT_DIR)/$(BENCH_TOP)
	@echo "bench-faults: one stuck read bit in chosen macros, fail must be read through the TAP"
	@$(call bench_fault_run,$(BENCH_FAULT_DIR)); failed=$$code; \
	echo "bench-faults: rst_n at 15 offsets before a capture after a failed BIST"; \
	$(call bench_fault_run,$(BENCH_FAULT_DIR),bistreset); failed=$$(( failed + code )); \
	echo "bench-faults: start bit written 0 then 1 while a failed BIST runs and around its end"; \
	$(call bench_fault_run,$(BENCH_FAULT_DIR),bistrestart); failed=$$(( failed + code )); \
	[ $$failed -eq 0 ]

# The run must fail on a top whose column merge takes partition 3's done inverted, which
# captures fail two cycles early
BENCH_FAULT_SELFTEST_DIR     ?= $(BENCH_FAULT_DIR)/selftest
BENCH_FAULT_SELFTEST_SOURCES := $(subst rtl/rrf_core.sv,$(BENCH_FAULT_SELFTEST_DIR)/rrf_core.sv,$(BENCH_FAULT_SOURCES))

$(BENCH_FAULT_SELFTEST_DIR)/rrf_core.sv: rtl/rrf_core.sv
	@mkdir -p $(BENCH_FAULT_SELFTEST_DIR)
	sed 's/<= part_bist_done\[k\] & slot_bist_done\[k\];/<= (part_bist_done[k] ^ (k == 3)) \& slot_bist_done[k];/' \
	  rtl/rrf_core.sv > $@.new
	@grep -q '(part_bist_done\[k\] ^ (k == 3))' $@.new || \
	  { rm -f $@.new; echo "FAIL: the column merge was not found"; exit 1; }
	@mv $@.new $@

$(BENCH_FAULT_SELFTEST_DIR)/$(BENCH_TOP): $(BENCH_FAULT_SELFTEST_SOURCES)
	@$(call bench_build,$(BENCH_FAULT_SELFTEST_DIR),$(BENCH_FAULT_SELFTEST_SOURCES))

bench-faults-selftest: $(BENCH_FAULT_SELFTEST_DIR)/$(BENCH_TOP)
	@echo "bench-faults-selftest: expecting a pass reported for partition 3's last read"
	@$(call bench_fault_run,$(BENCH_FAULT_SELFTEST_DIR)); \
	if [ $$code -eq 0 ]; then echo "FAIL: the fault run passed a merge that loses partition 3's fail"; exit 1; fi
	@grep -q 'macro 27, read 1280 of 1280: BIST reports pass with a faulty read' $(BENCH_FAULT_SELFTEST_DIR)/bistfault.log || \
	  { tail -n 20 $(BENCH_FAULT_SELFTEST_DIR)/bistfault.log; echo "FAIL: the run failed for another reason"; exit 1; }
	@echo "PASS: the fault run found the lost fail bit, as it must"

# Sustained rate with the fitter loaded (case fitter/fitrate): 32 events of 24 rings of 10
# hits must come one per (3,444 + 4,096 / COLUMNS) / 4 cycles or better. Not among the
# default runs.
BENCH_FITRATE_DIR ?= $(BENCH_DIR)/fitrate

.PHONY: bench-fitrate

bench-fitrate: $(BENCH_DIR)/$(BENCH_TOP)
	@mkdir -p $(BENCH_FITRATE_DIR)
	@echo "bench-fitrate: 32 events of 24 rings of 10 hits, hit_valid and ring_ready always high"
	@log=$(BENCH_FITRATE_DIR)/fitrate.log; start=$$(date +%s%N); \
	$(BENCH_DIR)/$(BENCH_TOP) +test=fitrate $(BENCH_CASE_ARG) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	grep -e 'fitrate: events' -e '^FIGURE' -e '%Error' $$log | grep -v 'Verilog .stop' | sed 's/^/bench-fitrate: /'; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	  echo "bench-fitrate: pass after $$ms ms ($$log)"; \
	else \
	  echo "bench-fitrate: FAIL after $$ms ms ($$log)"; exit 1; \
	fi

# The workload run with a probe of the partitions' phases, the fitter's solver and the
# segment banks, which checks its peak-power window from inside. The probe reaches into
# the design, which the sign-off's bench may not do, so it has a build of its own.
BENCH_PROBE_DIR     ?= $(BENCH_DIR)/probe
BENCH_PROBE_SOURCES := $(BENCH_SOURCES) tb/rrf_tb_probe.sv

.PHONY: bench-peak bench-peak-selftest

$(BENCH_PROBE_DIR)/$(BENCH_TOP): $(BENCH_PROBE_SOURCES)
	@$(call bench_build,$(BENCH_PROBE_DIR),$(BENCH_PROBE_SOURCES))

# $(call bench_peak_run,extra plusargs): a shell line that leaves the run's status in code
bench_peak_run = log=$(BENCH_PROBE_DIR)/workload.log; start=$$(date +%s%N); \
  $(BENCH_PROBE_DIR)/$(BENCH_TOP) +test=workload $(BENCH_CASE_ARG) $(1) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  code=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
    code=0; else code=1; fi; \
  grep -e 'peak' -e 'probe' -e '%Error' $$log | grep -v 'Verilog .stop' | sed 's/^/bench-peak: /'; \
  echo "bench-peak: exit $$code after $$ms ms ($$log)"

bench-peak: $(BENCH_PROBE_DIR)/$(BENCH_TOP)
	@echo "bench-peak: four partitions in generations and the solver busy throughout the workload's peak window"
	@$(call bench_peak_run,); [ $$code -eq 0 ]

# The probe must reject the window moved 2 us later, past the fitter's last chain
bench-peak-selftest: $(BENCH_PROBE_DIR)/$(BENCH_TOP)
	@echo "bench-peak-selftest: expecting the probe to reject a window moved by 2 us"
	@$(call bench_peak_run,+peak_shift_ns=2000); \
	if [ $$code -eq 0 ]; then echo "FAIL: the probe passed a window with the fitter idle"; exit 1; fi
	@grep -q 'probe: the window holds' $(BENCH_PROBE_DIR)/workload.log || \
	  { tail -n 20 $(BENCH_PROBE_DIR)/workload.log; echo "FAIL: the run failed for another reason"; exit 1; }
	@echo "PASS: the probe rejected the moved window, as it must"

# The cases in tests/cases/fitter against a fresh generation from the model
.PHONY: bench-cases-check

bench-cases-check:
	$(or $(PYTHON),python3) tests/cases/fitter/generate.py --check
