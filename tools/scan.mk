# Scan shift and memory BIST on the layout netlists, in poppy

SCAN_DIR     ?= build/verify/scan
SCAN_THREADS ?= 4
SCAN_LIMIT_S ?= 600
SCAN_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Netlists written from the layout databases (tools/equiv.mk), and the flow's chain reports
SCAN_NETLIST_rrf_partition ?= build/verify/netlist/rrf_partition.v
SCAN_NETLIST_rrf_core      ?= build/verify/netlist/rrf_core.v
SCAN_CHAINS_rrf_partition  ?= build/flow/rrf_partition/scan_chains.txt
SCAN_CHAINS_rrf_core       ?= build/flow/rrf_core/scan_chains.txt

# The kit's cell and SRAM models, four-state and without their delays
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SCAN_TB := tests/scan/scan_tb.sv
SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(SCAN_THREADS) --seed 1 \
  -nospecify +define+FUNCTIONAL --top scan_tb $(SCAN_MODELS)

# $(call scan_run,folder,run name,netlists and drivers,plusargs): a shell line that leaves the
# exit status in code; a run passes on exit 0 with its own pass line
scan_run = mkdir -p $(1) && start=$$(date +%s); \
  timeout $(SCAN_LIMIT_S) $(SCAN_SIM) $(3) $(SCAN_TB) $(4) > $(1)/$(2).log 2>&1; code=$$?; \
  grep -h -e '^scan:' -e '^bist:' -e '^ERROR' -e 'NETLIST TEST' -e 'FATAL' -e 'error:' $(1)/$(2).log | head -60; \
  grep -q '^NETLIST TEST PASS' $(1)/$(2).log || [ $$code -ne 0 ] || code=1; \
  echo "scan: $(2) exit $$code after $$(( $$(date +%s) - start )) s ($(1)/$(2).log)"

SCAN_CORE_FILES = +define+RRF_CORE $(SCAN_NETLIST_rrf_core) $(SCAN_NETLIST_rrf_partition) tb/rrf_tb_tap.sv

.PHONY: scan-shift scan-shift-partition scan-shift-core scan-shift-selftest bist-netlist

scan-shift: scan-shift-partition scan-shift-core

scan-shift-partition: $(SCAN_NETLIST_rrf_partition) $(SCAN_CHAINS_rrf_partition)
	@echo "scan: shift through the partition's chains"
	@$(call scan_run,$(SCAN_DIR)/rrf_partition,shift,$(SCAN_NETLIST_rrf_partition), \
	  +test=shift +chains=$(SCAN_CHAINS_rrf_partition)); [ $$code -eq 0 ]

# Test mode is set through the TAP; chains 4 to 19 run through the partitions' netlists
scan-shift-core: $(SCAN_NETLIST_rrf_core) $(SCAN_NETLIST_rrf_partition) $(SCAN_CHAINS_rrf_core) \
    $(SCAN_CHAINS_rrf_partition)
	@echo "scan: shift through the top's chains and the partitions'"
	@$(call scan_run,$(SCAN_DIR)/rrf_core,shift,$(SCAN_CORE_FILES), \
	  +test=shift +chains=$(SCAN_CHAINS_rrf_core) +part_chains=$(SCAN_CHAINS_rrf_partition)); \
	[ $$code -eq 0 ]

# The shift must fail on a partition netlist with one cell cut out of a chain
$(SCAN_DIR)/selftest/rrf_partition.v: $(SCAN_NETLIST_rrf_partition) tests/scan/skip_cell.py
	@mkdir -p $(@D)
	python3 tests/scan/skip_cell.py $< $@

scan-shift-selftest: $(SCAN_DIR)/selftest/rrf_partition.v $(SCAN_CHAINS_rrf_partition)
	@echo "scan-shift-selftest: expecting a chain one cell short"
	@$(call scan_run,$(SCAN_DIR)/selftest,shift,$(SCAN_DIR)/selftest/rrf_partition.v, \
	  +test=shift +chains=$(SCAN_CHAINS_rrf_partition)); \
	if [ $$code -eq 0 ]; then echo "FAIL: the shift passed a broken chain"; exit 1; fi; \
	if ! grep -q 'shifts through' $(SCAN_DIR)/selftest/shift.log; then \
	  echo "FAIL: the shift failed without finding the short chain"; exit 1; fi; \
	echo "PASS: the shift found the short chain, as it must"

# March C- on every macro through the TAP, signatures against the model's
bist-netlist: $(SCAN_NETLIST_rrf_core) $(SCAN_NETLIST_rrf_partition) tests/cases/bist.sigs.hex
	@echo "bist: memory BIST through the TAP on the top's netlist"
	@$(call scan_run,$(SCAN_DIR)/rrf_core,bist,$(SCAN_CORE_FILES), \
	  +test=bist +sigs=tests/cases/bist.sigs.hex); [ $$code -eq 0 ]
