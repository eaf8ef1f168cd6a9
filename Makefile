# Culcairn-EMBC

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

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
	$(SIGNOFF) run signoff/embc_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci/embc_bank
	$(SIGNOFF) run signoff/embc_cluster.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci/embc_cluster

# Repository test command
test: test-function
