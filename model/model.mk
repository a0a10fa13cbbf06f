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
