# Culcairn-EMBC

include flow/flow.mk
include flow/embc_cluster/stages.mk
include flow/embc_cluster_eco/stages.mk
include flow/spares/stages.mk
include flow/embc_cluster_metal/stages.mk
include tests/tests.mk
include tools/scanshift.mk
include tools/fourstate.mk
include checks/checks.mk
include flow/handoff.mk


.DEFAULT_GOAL := help
.PHONY: help test test-function lint model handoff signoff signoff-bank signoff-cluster signoff-eco signoff-spares

help:
	@echo "make test        checks run on every landing (function, bank flow to global placement, early sign-off)"
	@echo "make lint        lint of the RTL"
	@echo "make model       protocol models (not in CI)"
	@echo "make place-all   both levels through global placement, with reports and pictures"
	@echo "make signoff     releases 1.0, 1.1 and 1.2 to GDS, the whole sign-off run of each level and the own checks"
	@echo "make handoff     the hand-off views of releases 1.0, 1.1 and 1.2"

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module embc_cluster \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/embc_cluster.json"))["files"]))') \
	  models/*.v

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Function checks of both levels and of the ECO
# Each is a target of its own, so that CI can run them side by side. Release
# 1.0's cluster RTL is locked and its bench is the ECO's less the patch, so
# its coverage and mutants run in its whole sign-off run of make signoff, and
# here it gets the lock, design and bench. The ECO's design names the patched
# copies, which its make step writes first.
TEST_FUNCTION_LEVELS = test-function-embc_bank test-function-embc_cluster test-function-embc_cluster_eco
TEST_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
TEST_FUNCTION_CHECKS_embc_cluster = lock,design,bench
.PHONY: $(TEST_FUNCTION_LEVELS)
test-function: $(TEST_FUNCTION_LEVELS)
test-function-embc_cluster_eco: eco-sources
$(TEST_FUNCTION_LEVELS): test-function-%:
	@echo "test-function: $* $(or $(TEST_FUNCTION_CHECKS_$*),$(TEST_FUNCTION_CHECKS))"
	@start=$$(date +%s); \
	if $(SIGNOFF) run signoff/$*.toml --only $(or $(TEST_FUNCTION_CHECKS_$*),$(TEST_FUNCTION_CHECKS)) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci/$*; then \
	  echo "test-function: PASS $*, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-function: FAIL $*, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Repository test command
# Run with -k, so that every check prints its verdict even after a failure.
test: test-function test-flow test-equiv test-early test-floorplan test-floorplan-bad

# Hand-off views of every release
# The levels are brought up to date first; handoff-views then only gathers
# and writes views from their outputs (flow/handoff.mk).
handoff: bank-views cluster-views eco-final spares-cluster
	$(MAKE) --no-print-directory handoff-views

# Sign-off of releases 1.0, 1.1 and 1.2 from a clean checkout, then the
# project's own checks of each
# Release 1.0 is rebuilt and signed off first; ECO 1 (release 1.1) starts
# from its routed cluster, and the spare stages (release 1.2) from the routed
# bank and from release 1.1's cluster. Each step runs even after an earlier
# one fails, so that one rebuild shows every miss, and the target fails at
# its end. A cluster's run reads its bank's own run, for the check of
# levels and the partitions' power, so each bank run ends before the run of
# its cluster starts. The bank's runs and the own checks of releases 1.0 and
# 1.1 go beside the cluster's runs on SIGNOFF_SIDE_CORES of the cores, since
# they fit in memory together; the cluster's runs go one at a time.
SIGNOFF_SIDE_CORES ?= 4
SIGNOFF_MAIN_CORES = $(shell echo $$(( $(SIGNOFF_CORES) > $(SIGNOFF_SIDE_CORES) + 2 ? $(SIGNOFF_CORES) - $(SIGNOFF_SIDE_CORES) : 2 )))
SIGNOFF_LOGS = $(BUILD)/signoff-logs
RELEASE_CHECKS_1.0 = checks fourstate scanshift test-floorplan
RELEASE_CHECKS_1.1 = eco-checks eco-start-changed eco-equiv-bad
RELEASE_CHECKS_1.2 = spares-checks
signoff:
	@failed=""; mkdir -p $(SIGNOFF_LOGS); \
	side() { echo "signoff: $$1 started beside, log in $(SIGNOFF_LOGS)/$$1.log"; \
	  $(SIGNOFF) run signoff/$$1.toml -j $(SIGNOFF_SIDE_CORES) > $(SIGNOFF_LOGS)/$$1.log 2>&1; }; \
	ended() { if wait $$2; then tail -n 3 $(SIGNOFF_LOGS)/$$1.log; \
	  else tail -n 40 $(SIGNOFF_LOGS)/$$1.log; failed="$$failed signoff-$$1"; fi; }; \
	checks() { release=$$1; shift; rm -f $(SIGNOFF_LOGS)/checks-$$release.failed; \
	  echo "signoff: own checks of release $$release started beside, logs in $(SIGNOFF_LOGS)/checks-$$release.log"; \
	  for check in "$$@"; do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check CHECKS_THREADS=$(SIGNOFF_SIDE_CORES) || echo "$$check" >> $(SIGNOFF_LOGS)/checks-$$release.failed; \
	  done > $(SIGNOFF_LOGS)/checks-$$release.log 2>&1; }; \
	checked() { wait $$2; grep -E '^(signoff: |[a-z0-9.-]+: (PASS|FAIL))' $(SIGNOFF_LOGS)/checks-$$1.log; \
	  if [ -f $(SIGNOFF_LOGS)/checks-$$1.failed ]; then failed="$$failed $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/checks-$$1.failed)"; fi; }; \
	$(MAKE) --no-print-directory bank-views || failed="$$failed bank-views"; \
	side embc_bank & bank=$$!; \
	$(MAKE) --no-print-directory cluster-views || failed="$$failed cluster-views"; \
	$(MAKE) --no-print-directory spares-bank-views || failed="$$failed spares-bank"; \
	ended embc_bank $$bank; \
	side embc_bank_spares & bank_spares=$$!; \
	$(SIGNOFF) run signoff/embc_cluster.toml -j $(SIGNOFF_MAIN_CORES) || failed="$$failed signoff-embc_cluster"; \
	$(MAKE) --no-print-directory eco-final eco-synth || failed="$$failed eco"; \
	$(MAKE) --no-print-directory eco-equiv || failed="$$failed eco-equiv"; \
	ended embc_bank_spares $$bank_spares; \
	checks 1.0 $(RELEASE_CHECKS_1.0) & own=$$!; \
	$(SIGNOFF) run signoff/embc_cluster_eco.toml -j $(SIGNOFF_MAIN_CORES) || failed="$$failed signoff-embc_cluster_eco"; \
	checked 1.0 $$own; \
	$(MAKE) --no-print-directory spares-cluster || failed="$$failed spares-cluster"; \
	checks 1.1 $(RELEASE_CHECKS_1.1) & own=$$!; \
	$(SIGNOFF) run signoff/embc_cluster_spares.toml -j $(SIGNOFF_MAIN_CORES) || failed="$$failed signoff-embc_cluster_spares"; \
	checked 1.1 $$own; \
	$(MAKE) --no-print-directory handoff-views || failed="$$failed handoff"; \
	for check in $(RELEASE_CHECKS_1.2); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every step ended without a failure; each level's verdict is in its run above"
signoff-bank: bank-views
	$(SIGNOFF) run signoff/embc_bank.toml -j $(SIGNOFF_CORES)
signoff-cluster: cluster-views
	$(SIGNOFF) run signoff/embc_cluster.toml -j $(SIGNOFF_CORES)
signoff-eco: eco-final eco-synth
	$(SIGNOFF) run signoff/embc_cluster_eco.toml -j $(SIGNOFF_CORES)
signoff-spares: spares-cluster
	$(SIGNOFF) run signoff/embc_bank_spares.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/embc_cluster_spares.toml -j $(SIGNOFF_CORES)
