# Ashuelot-RRF model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/..)
PYTHON ?= python3
CASES ?= $(MODEL_ROOT)/tests/cases

.PHONY: vectors model-check

vectors:
	$(PYTHON) $(MODEL_DIR)/gen_vectors.py --out $(MODEL_ROOT)/tests/cases

model-check:
	$(PYTHON) $(MODEL_DIR)/rrf_model.py --self-test
	$(PYTHON) $(MODEL_DIR)/gen_vectors.py --quiet --check $(CASES)

# Every event within 4,096 neighbour pairs must be built in full within 4,096 / COLUMNS
# range cycles. The self-test needs a pass on the compact ring cases and a miss when
# the model's builder is given half of the workload's range cycles.
BUDGET_DIR ?= $(MODEL_ROOT)/build/budget

.PHONY: build-budget build-budget-selftest

build-budget:
	$(PYTHON) $(MODEL_DIR)/check_build_budget.py --cases $(CASES)

build-budget-selftest:
	@mkdir -p $(BUDGET_DIR)
	@echo "build-budget-selftest: the compact ring cases must pass"
	@$(PYTHON) $(MODEL_DIR)/check_build_budget.py --cases $(CASES) --case workload --case small \
		> $(BUDGET_DIR)/compact.log 2>&1 || { cat $(BUDGET_DIR)/compact.log; exit 1; }
	@tail -n 3 $(BUDGET_DIR)/compact.log
	@echo "build-budget-selftest: the workload with 96 range cycles must fail"
	@if $(PYTHON) $(MODEL_DIR)/check_build_budget.py --cases $(CASES) --case workload \
		--pair-cycles 96 > $(BUDGET_DIR)/short.log 2>&1; then \
		cat $(BUDGET_DIR)/short.log; \
		echo "build-budget-selftest: FAIL the check passed a builder short of cycles"; exit 1; \
	fi
	@tail -n 2 $(BUDGET_DIR)/short.log
	@echo "build-budget-selftest: PASS"

# Range cycles of the builder's schedule against the best split into consecutive groups and a
# floor for any grouping, on the case events that miss and on seeded uniform events
.PHONY: builder-bound

builder-bound:
	$(PYTHON) $(MODEL_DIR)/builder_bound.py --cases $(CASES) --random 200 --seed 1
