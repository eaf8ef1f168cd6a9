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

# Release 1.2's levels with their spares
# The cluster runs with the bank's netlist of release 1.2. Both levels run
# even when the first fails.
SCANSHIFT_SPARES_BUILD = $(BUILD)/scanshift-spares
SCANSHIFT_SPARES_BANK_NETLIST ?= $(BUILD)/embc_bank_spares/final/embc_bank.v
SCANSHIFT_SPARES_CLUSTER_NETLIST ?= $(BUILD)/embc_cluster_spares/final/embc_cluster.v
.PHONY: scanshift-spares scanshift-spare-clock
scanshift-spares:
	@mkdir -p $(SCANSHIFT_SPARES_BUILD)
	@set -o pipefail; status=0; \
	$(call scanshift_run,embc_bank,$(SCANSHIFT_SPARES_BUILD)/embc_bank,$(SCANSHIFT_SPARES_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_SPARES_BUILD)/embc_bank.log || status=1; \
	$(call scanshift_run,embc_cluster,$(SCANSHIFT_SPARES_BUILD)/embc_cluster,$(SCANSHIFT_SPARES_CLUSTER_NETLIST) $(SCANSHIFT_SPARES_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_SPARES_BUILD)/embc_cluster.log || status=1; \
	exit $$status

# A bank netlist whose spare flop is clocked from a leaf net must fail
# Exit status 1 is a failed check; 2 would mean the check could not run.
scanshift-spare-clock:
	@mkdir -p $(SCANSHIFT_SPARES_BUILD)/spare_clock
	@tclsh tests/cases/spares/spare_flop_clock.tcl $(SCANSHIFT_SPARES_BANK_NETLIST) \
	  $(SCANSHIFT_SPARES_BUILD)/spare_clock/embc_bank_spare_clock.v \
	  || { echo "case scan shift: the bad netlist could not be written"; exit 1; }
	@echo "case scan shift: expecting a failure on spare_0_sdff0"
	@$(call scanshift_run,embc_bank,$(SCANSHIFT_SPARES_BUILD)/spare_clock,$(SCANSHIFT_SPARES_BUILD)/spare_clock/embc_bank_spare_clock.v) \
	  > $(SCANSHIFT_SPARES_BUILD)/spare_clock.log 2>&1; status=$$?; \
	grep -E "^scanshift: (spare_0_sdff0 |.*in no chain|.*passed, .*failed)|^(PASS|FAIL)$$" $(SCANSHIFT_SPARES_BUILD)/spare_clock.log; \
	if [ $$status -eq 1 ] && grep -q "^scanshift: spare_0_sdff0 is in no chain and is no listed spare: CLK on" $(SCANSHIFT_SPARES_BUILD)/spare_clock.log; then \
	  echo "case scan shift: failed as expected"; \
	else \
	  echo "case scan shift: exit status $$status, not the expected failure, see $(SCANSHIFT_SPARES_BUILD)/spare_clock.log"; exit 1; \
	fi

# Release 1.3's cluster, with release 1.2's bank
# The spare flops that the change wired in are traced on their chain like
# any other flop, and the rest are accepted as tied spares.
SCANSHIFT_METAL_BUILD = $(BUILD)/scanshift-metal
SCANSHIFT_METAL_NETLIST ?= $(BUILD)/embc_cluster_metal/final/embc_cluster.v
.PHONY: scanshift-metal
scanshift-metal:
	@mkdir -p $(SCANSHIFT_METAL_BUILD)
	@set -o pipefail; $(call scanshift_run,embc_cluster,$(SCANSHIFT_METAL_BUILD)/embc_cluster,$(SCANSHIFT_METAL_NETLIST) $(SCANSHIFT_SPARES_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_METAL_BUILD)/embc_cluster.log

# Release 1.4's cluster, with release 1.2's bank
# Every spare flop is still tied and is accepted as such.
SCANSHIFT_C14_BUILD = $(BUILD)/scanshift-c14
SCANSHIFT_C14_NETLIST ?= $(BUILD)/embc_cluster_14/final/embc_cluster.v
.PHONY: scanshift-c14
scanshift-c14:
	@mkdir -p $(SCANSHIFT_C14_BUILD)
	@set -o pipefail; $(call scanshift_run,embc_cluster,$(SCANSHIFT_C14_BUILD)/embc_cluster,$(SCANSHIFT_C14_NETLIST) $(SCANSHIFT_SPARES_BANK_NETLIST)) \
	  2>&1 | tee $(SCANSHIFT_C14_BUILD)/embc_cluster.log
