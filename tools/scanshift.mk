# Scan shift simulation

SHELL := /bin/bash
BUILD ?= $(CURDIR)/build
SCANSHIFT_BUILD = $(BUILD)/scanshift
SCANSHIFT_THREADS ?= 2
SCANSHIFT_RESET ?= released
SCANSHIFT_BANK_NETLIST ?= $(BUILD)/embc_bank/final/embc_bank.v
SCANSHIFT_CLUSTER_NETLIST ?= $(BUILD)/embc_cluster/final/embc_cluster.v
SCANSHIFT_ECO_BUILD = $(BUILD)/scanshift-eco
SCANSHIFT_ECO_NETLIST ?= $(BUILD)/embc_cluster_eco/final/embc_cluster.v

# scanshift_run LEVEL,FOLDER,NETLISTS: the shift of one netlist, logged
define scanshift_run
	SCANSHIFT_DIR=$(2) SCANSHIFT_THREADS=$(SCANSHIFT_THREADS) SCANSHIFT_RESET=$(SCANSHIFT_RESET) \
	  bash tools/scanshift.sh $(1) $(3)
endef

.PHONY: scanshift scanshift-bank scanshift-cluster scanshift-broken scanshift-eco

# Every chain of both levels, and the check on a cut chain
scanshift: scanshift-bank scanshift-cluster scanshift-broken

scanshift-bank:
	@mkdir -p $(SCANSHIFT_BUILD)
	@set -o pipefail; $(call scanshift_run,embc_bank,$(SCANSHIFT_BUILD)/embc_bank,$(SCANSHIFT_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_BUILD)/embc_bank.log

# The banks run from the bank's own routed netlist
scanshift-cluster:
	@mkdir -p $(SCANSHIFT_BUILD)
	@set -o pipefail; $(call scanshift_run,embc_cluster,$(SCANSHIFT_BUILD)/embc_cluster,$(SCANSHIFT_CLUSTER_NETLIST) $(SCANSHIFT_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_BUILD)/embc_cluster.log

# Release 1.1's cluster, with release 1.0's bank
scanshift-eco:
	@mkdir -p $(SCANSHIFT_ECO_BUILD)
	@set -o pipefail; $(call scanshift_run,embc_cluster,$(SCANSHIFT_ECO_BUILD)/embc_cluster,$(SCANSHIFT_ECO_NETLIST) $(SCANSHIFT_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_ECO_BUILD)/embc_cluster.log

# A bank netlist with one scan input cut must fail on exactly that chain
# Exit status 1 is a failed chain; 2 would mean the check could not run.
scanshift-broken:
	@mkdir -p $(SCANSHIFT_BUILD)/broken
	@tclsh tests/cases/scanshift_cut_chain.tcl $(SCANSHIFT_BANK_NETLIST) $(SCANSHIFT_BUILD)/broken/embc_bank_cut.v \
	  || { echo "scanshift-broken: FAIL the cut netlist could not be written"; exit 1; }
	@$(call scanshift_run,embc_bank,$(SCANSHIFT_BUILD)/broken,$(SCANSHIFT_BUILD)/broken/embc_bank_cut.v) \
	  > $(SCANSHIFT_BUILD)/broken.log 2>&1; status=$$?; \
	grep -E "^scanshift: (chain .*FAIL$$|  |.*passed, .*failed)|^(PASS|FAIL)$$" $(SCANSHIFT_BUILD)/broken.log; \
	failed=$$(grep -c "^scanshift: chain .*FAIL$$" $(SCANSHIFT_BUILD)/broken.log); \
	if [ $$status -eq 1 ] && [ $$failed -eq 1 ] && grep -q "never follows the input" $(SCANSHIFT_BUILD)/broken.log; then \
	  echo "scanshift-broken: PASS the cut chain failed in the trace and in the shift, every other chain passed"; \
	else \
	  echo "scanshift-broken: FAIL exit status $$status with $$failed failed chains, see $(SCANSHIFT_BUILD)/broken.log"; exit 1; \
	fi
