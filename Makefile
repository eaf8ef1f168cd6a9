# Culcairn-EMBC

include flow/flow.mk
include flow/embc_cluster/stages.mk
include tests/tests.mk
include tools/scanshift.mk
include tools/fourstate.mk
include checks/checks.mk


.DEFAULT_GOAL := help
.PHONY: help test test-function test-flow test-early lint model signoff signoff-bank signoff-cluster

help:
	@echo "make test        checks run on every landing (function, bank flow to global placement, early sign-off)"
	@echo "make lint        lint of the RTL"
	@echo "make model       protocol models (not in CI)"
	@echo "make place-all   both levels through global placement, with reports and pictures"
	@echo "make signoff     both levels to GDS and the whole sign-off run of each"

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module embc_cluster \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/embc_cluster.json"))["files"]))') \
	  models/*.v

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Function checks of both levels
test-function:
	@for level in embc_bank embc_cluster; do \
	  echo "test-function: $$level lock, design, bench, coverage and mutants"; \
	  if $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci/$$level; then \
	    echo "test-function: PASS $$level"; \
	  else \
	    echo "test-function: FAIL $$level"; exit 1; \
	  fi; \
	done

# Repository test command
# Run with -k, so that every check prints its verdict even after a failure.
test: test-function test-flow test-equiv test-early test-floorplan test-floorplan-bad
