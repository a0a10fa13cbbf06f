# Equivalence proofs of the surviving mutants

MUTANT_PATCHES  ?= tests/cases/mutants
MUTANT_WALL_S   ?= 240
MUTANT_THREADS  ?= $(if $(EQUIV_THREADS),$(EQUIV_THREADS),4)
MUTANT_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_LIBS     ?= $(if $(EQUIV_LIBS),$(EQUIV_LIBS), \
                     $(MUTANT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(MUTANT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                     $(MUTANT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib)

# Survivors of the sign-off's mutant check, by level. A top mutant inside a partition is
# proved on the flat top, with only the named partition instance changed.
MUTANTS_PARTITION ?= 21 26 27 31 91 96 97
MUTANTS_CORE      ?= 20 23 24 26 96 97

# Each mutant is first compared in mode replace, which needs no reset. Where that gives no
# proof it is compared again from the reset, held long enough for every register that the
# reset sets (the partition's reset passes its input flop, the top's the synchronizer as well).
# scan_out has no driver in the RTL, and scan_en stays free.
MUTANT_RESET_partition = --reset "rst_n: 0" --reset-cycles 8
MUTANT_RESET_core      = --reset "rst_n: 0, trst_n: 0" --reset-cycles 12

# The checker refuses paths through symbolic links, and build/ is one
MUTANT_DIR     = $(shell readlink -f build)/verify/mutants
MUTANT_NAMES   = $(addprefix partition_,$(MUTANTS_PARTITION)) $(addprefix core_,$(MUTANTS_CORE))
MUTANT_RESULTS = $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/result.txt)

# $(call mutant_proof,level,number,more options)
mutant_proof = python3 tools/mutant_proof.py --name $(1)_$(2) --patch $(MUTANT_PATCHES)/$(1)_$(2).patch \
  --design designs/rrf_$(1).json --work $(MUTANT_DIR)/$(1)_$(2) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
  --remove-port scan_out --wall $(MUTANT_WALL_S) --threads $(MUTANT_THREADS) $(MUTANT_RESET_$(1)) $(3)

.PHONY: mutant-proofs mutant-proofs-selftest

# A difference or no answer is listed, not fatal. A patch that fails, a tool that is missing
# or a job that the checker refuses stops the run.
mutant-proofs: $(MUTANT_RESULTS)
	@cat $^ > $(MUTANT_DIR)/summary.txt
	@echo "mutant-proofs: summary in $(MUTANT_DIR)/summary.txt"
	@cat $(MUTANT_DIR)/summary.txt

$(MUTANT_DIR)/%/result.txt: $(MUTANT_PATCHES)/%.patch $(wildcard rtl/*.sv) designs/rrf_partition.json designs/rrf_core.json tools/mutant_proof.py
	@test -n "$(MUTANT_DIR)" || { echo "mutant-proofs: build/ does not resolve"; exit 1; }
	@$(call mutant_proof,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),)

# Partition mutant 1, which the testbench catches, must come out as a difference
mutant-proofs-selftest:
	@echo "mutant-proofs-selftest: expecting a difference for partition mutant 1"
	@$(call mutant_proof,partition,1,--expect difference)
	@echo "PASS: the checker found partition mutant 1, as it must"
