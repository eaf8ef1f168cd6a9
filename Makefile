# Culcairn-EMBC

include flow/flow.mk
include flow/embc_cluster/stages.mk
include flow/spares/stages.mk
include flow/embc_cluster_14/stages.mk
include tests/tests.mk
include tools/scanshift.mk
include tools/fourstate.mk
include checks/checks.mk
include flow/handoff.mk


# The stages of releases 1.1 to 1.3 (flow/embc_cluster_eco, the cluster's
# spare stage in flow/spares and flow/embc_cluster_metal) are not built from
# this tree, since release 1.4 lays the cluster out anew. Commit cbf6f6a
# builds and signs off those releases.

.DEFAULT_GOAL := help
.PHONY: help test test-function lint model handoff signoff signoff-bank signoff-cluster

help:
	@echo "make test        checks run on every landing (function, bank flow to global placement, early sign-off)"
	@echo "make lint        lint of release 1.4's RTL"
	@echo "make model       protocol models (not in CI)"
	@echo "make place-all   both levels of release 1.0 through global placement, with reports and pictures"
	@echo "make signoff     bank 1.2 and cluster 1.4 to GDS, their whole sign-off runs and release 1.4's own checks"
	@echo "make handoff     the hand-off views of release 1.4: bank 1.2 and cluster 1.4"

# RTL lint
lint: c14-sources
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module embc_cluster \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/embc_cluster_14.json"))["files"]))') \
	  models/*.v

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Function checks of the bank and of the cluster of release 1.4
# Each is a target of its own, so that CI can run them side by side. The
# cluster's design names its patched sources, which its make step writes
# first.
TEST_FUNCTION_LEVELS = test-function-embc_bank test-function-embc_cluster_14
TEST_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
.PHONY: $(TEST_FUNCTION_LEVELS)
test-function: $(TEST_FUNCTION_LEVELS)
test-function-embc_cluster_14: c14-sources
$(TEST_FUNCTION_LEVELS): test-function-%:
	@echo "test-function: $* $(TEST_FUNCTION_CHECKS)"
	@start=$$(date +%s); \
	if $(SIGNOFF) run signoff/$*.toml --only $(TEST_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci/$*; then \
	  echo "test-function: PASS $*, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-function: FAIL $*, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Repository test command
# Run with -k, so that every check prints its verdict even after a failure.
test: test-function test-flow test-equiv test-early test-floorplan test-floorplan-bad regs-release regs-release-bad

# Hand-off views of release 1.4
# The levels are brought up to date first; handoff-views then only gathers
# and writes views from their outputs (flow/handoff.mk).
handoff: spares-bank-views c14-views
	$(MAKE) --no-print-directory handoff-views

# Sign-off from a clean checkout
# Bank 1.0 is rebuilt first, and bank 1.2's spare stage starts from its
# routed layout. The cluster of release 1.4 is synthesized and laid out
# beside bank 1.2. Each step runs even after an earlier one fails, so that
# one rebuild shows every miss, and the target fails at its end. The
# cluster's run reads the bank's own run, for the check of levels and the
# partitions' power, so the bank's run goes beside the cluster's build on
# SIGNOFF_MAIN_CORES of the cores and ends before the cluster's run starts.
# Every step's wall time is printed and added to SIGNOFF_TIMES.
SIGNOFF_SIDE_CORES ?= 4
SIGNOFF_MAIN_CORES = $(shell echo $$(( $(SIGNOFF_CORES) > $(SIGNOFF_SIDE_CORES) + 2 ? $(SIGNOFF_CORES) - $(SIGNOFF_SIDE_CORES) : 2 )))
SIGNOFF_LOGS = $(BUILD)/signoff-logs
SIGNOFF_TIMES = $(SIGNOFF_LOGS)/times.txt
RELEASE_CHECKS_1.4 = c14-checks

# Shell helpers of the sign-off target
# A step's name goes into the failures when its command fails. A run beside
# the main steps writes its time to a file, which the step that waits for
# it reads.
SIGNOFF_SHELL = failed=""; mkdir -p $(SIGNOFF_LOGS); \
  begin=$$(date +%s); \
  echo "signoff: $@ of $$(git rev-parse --short HEAD) started $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $(SIGNOFF_TIMES); \
  took() { echo "signoff: $$1 took $$2 s" | tee -a $(SIGNOFF_TIMES); }; \
  step() { local name=$$1 start=$$(date +%s); shift; \
    "$$@" || failed="$$failed $$name"; took $$name $$(( $$(date +%s) - start )); }; \
  build() { step $$1 $(MAKE) --no-print-directory $$1; }; \
  side() { local start=$$(date +%s) status=0; rm -f $(SIGNOFF_LOGS)/$$1.seconds; \
    echo "signoff: $$1 started beside, log in $(SIGNOFF_LOGS)/$$1.log"; \
    $(SIGNOFF) run signoff/$$1.toml -j $${2:-$(SIGNOFF_SIDE_CORES)} > $(SIGNOFF_LOGS)/$$1.log 2>&1 || status=1; \
    echo $$(( $$(date +%s) - start )) > $(SIGNOFF_LOGS)/$$1.seconds; return $$status; }; \
  ended() { if wait $$2; then tail -n 3 $(SIGNOFF_LOGS)/$$1.log; \
    else tail -n 40 $(SIGNOFF_LOGS)/$$1.log; failed="$$failed signoff-$$1"; fi; \
    took signoff-$$1 "$$(cat $(SIGNOFF_LOGS)/$$1.seconds 2>/dev/null || echo unknown)"; }; \
  own_checks() { for check in "$$@"; do step $$check $(MAKE) --no-print-directory $$check; done; }; \
  finish() { took $@ $$(( $$(date +%s) - begin )); \
    if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
    echo "signoff: every step ended without a failure; each level's verdict is in its run above"; };

# Sign-off of release 1.4
signoff:
	@$(SIGNOFF_SHELL) \
	build bank-views; \
	build spares-start-check-bank; \
	build spares-bank-views; \
	side embc_bank_spares $(SIGNOFF_MAIN_CORES) & bank_spares=$$!; \
	build c14-views; \
	ended embc_bank_spares $$bank_spares; \
	step signoff-embc_cluster_14 $(SIGNOFF) run signoff/embc_cluster_14.toml -j $(SIGNOFF_CORES); \
	own_checks $(RELEASE_CHECKS_1.4); \
	finish

# Whole runs of release 1.4's levels
# The cluster's run reads the bank's, which must have ended first.
signoff-bank: spares-bank-views
	$(SIGNOFF) run signoff/embc_bank_spares.toml -j $(SIGNOFF_CORES)
signoff-cluster: c14-views
	$(SIGNOFF) run signoff/embc_cluster_14.toml -j $(SIGNOFF_CORES)
