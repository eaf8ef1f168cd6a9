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
.PHONY: help test test-function lint model handoff signoff signoff-all
.PHONY: signoff-bank signoff-cluster signoff-eco signoff-spares signoff-metal

help:
	@echo "make test        checks run on every landing (function, bank flow to global placement, early sign-off)"
	@echo "make lint        lint of the RTL"
	@echo "make model       protocol models (not in CI)"
	@echo "make place-all   both levels through global placement, with reports and pictures"
	@echo "make signoff     releases 1.0 to 1.3 to GDS, the whole sign-off run of bank 1.2 and cluster 1.3 and release 1.3's own checks"
	@echo "make signoff-all releases 1.0 to 1.3 to GDS, the whole sign-off run of each level of each release and every release's own checks"
	@echo "make handoff     the hand-off views of releases 1.0, 1.1, 1.2 and 1.3"

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module embc_cluster \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/embc_cluster.json"))["files"]))') \
	  models/*.v

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Function checks of the bank and of each cluster release
# Each is a target of its own, so that CI can run them side by side. The
# cluster RTL and bench of releases 1.0 and 1.1 are release 1.3's less one
# or both of its patch pairs, so here they get the lock, design and bench,
# and their coverage and mutants run in their whole sign-off runs of make
# signoff-all. The patched releases' designs name the patched copies, which
# their make steps write first.
TEST_FUNCTION_LEVELS = test-function-embc_bank test-function-embc_cluster test-function-embc_cluster_eco \
  test-function-embc_cluster_metal
TEST_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
TEST_FUNCTION_CHECKS_embc_cluster = lock,design,bench
TEST_FUNCTION_CHECKS_embc_cluster_eco = lock,design,bench
.PHONY: $(TEST_FUNCTION_LEVELS)
test-function: $(TEST_FUNCTION_LEVELS)
test-function-embc_cluster_eco: eco-sources
test-function-embc_cluster_metal: metal-sources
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
handoff: bank-views cluster-views eco-final spares-cluster metal-final
	$(MAKE) --no-print-directory handoff-views

# Sign-off from a clean checkout
# Release 1.0 is rebuilt first; ECO 1 (release 1.1) starts from its routed
# cluster, the spare stages (release 1.2) from the routed bank and from
# release 1.1's cluster, and the metal-only stage (release 1.3) from release
# 1.2's cluster. Each step runs even after an earlier one fails, so that one
# rebuild shows every miss, and the target fails at its end. A cluster's run
# reads its bank's own run, for the check of levels and the partitions'
# power, so each bank run ends before the run of its cluster starts. The
# bank's runs and the own checks of a release go beside the next cluster
# run on SIGNOFF_SIDE_CORES of the cores, since they fit in memory
# together; the cluster's runs go one at a time. Every step's wall time is
# printed and added to SIGNOFF_TIMES.
SIGNOFF_SIDE_CORES ?= 4
SIGNOFF_MAIN_CORES = $(shell echo $$(( $(SIGNOFF_CORES) > $(SIGNOFF_SIDE_CORES) + 2 ? $(SIGNOFF_CORES) - $(SIGNOFF_SIDE_CORES) : 2 )))
SIGNOFF_LOGS = $(BUILD)/signoff-logs
SIGNOFF_TIMES = $(SIGNOFF_LOGS)/times.txt
RELEASE_CHECKS_1.0 = checks fourstate scanshift test-floorplan
RELEASE_CHECKS_1.1 = eco-checks eco-start-changed eco-equiv-bad
RELEASE_CHECKS_1.2 = spares-checks
RELEASE_CHECKS_1.3 = metal-checks

# Shell helpers of both sign-off targets
# A step's name goes into the failures when its command fails. A run or a
# release's own checks beside the main steps write their time to a file,
# which the step that waits for them reads.
SIGNOFF_SHELL = failed=""; mkdir -p $(SIGNOFF_LOGS); \
  begin=$$(date +%s); \
  echo "signoff: $@ of $$(git rev-parse --short HEAD) started $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $(SIGNOFF_TIMES); \
  took() { echo "signoff: $$1 took $$2 s" | tee -a $(SIGNOFF_TIMES); }; \
  step() { local name=$$1 start=$$(date +%s); shift; \
    "$$@" || failed="$$failed $$name"; took $$name $$(( $$(date +%s) - start )); }; \
  build() { step $$1 $(MAKE) --no-print-directory $$1; }; \
  side() { local start=$$(date +%s) status=0; rm -f $(SIGNOFF_LOGS)/$$1.seconds; \
    echo "signoff: $$1 started beside, log in $(SIGNOFF_LOGS)/$$1.log"; \
    $(SIGNOFF) run signoff/$$1.toml -j $(SIGNOFF_SIDE_CORES) > $(SIGNOFF_LOGS)/$$1.log 2>&1 || status=1; \
    echo $$(( $$(date +%s) - start )) > $(SIGNOFF_LOGS)/$$1.seconds; return $$status; }; \
  ended() { if wait $$2; then tail -n 3 $(SIGNOFF_LOGS)/$$1.log; \
    else tail -n 40 $(SIGNOFF_LOGS)/$$1.log; failed="$$failed signoff-$$1"; fi; \
    took signoff-$$1 "$$(cat $(SIGNOFF_LOGS)/$$1.seconds 2>/dev/null || echo unknown)"; }; \
  checks() { local release=$$1 start=$$(date +%s); shift; rm -f $(SIGNOFF_LOGS)/checks-$$release.failed $(SIGNOFF_LOGS)/checks-$$release.seconds; \
    echo "signoff: own checks of release $$release started beside, logs in $(SIGNOFF_LOGS)/checks-$$release.log"; \
    for check in "$$@"; do \
      echo "signoff: $$check"; \
      $(MAKE) --no-print-directory $$check CHECKS_THREADS=$(SIGNOFF_SIDE_CORES) || echo "$$check" >> $(SIGNOFF_LOGS)/checks-$$release.failed; \
    done > $(SIGNOFF_LOGS)/checks-$$release.log 2>&1; \
    echo $$(( $$(date +%s) - start )) > $(SIGNOFF_LOGS)/checks-$$release.seconds; }; \
  checked() { wait $$2; grep -E '^(signoff: |[a-z0-9.-]+: (PASS|FAIL))' $(SIGNOFF_LOGS)/checks-$$1.log; \
    if [ -f $(SIGNOFF_LOGS)/checks-$$1.failed ]; then failed="$$failed $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/checks-$$1.failed)"; fi; \
    took own-checks-$$1 "$$(cat $(SIGNOFF_LOGS)/checks-$$1.seconds 2>/dev/null || echo unknown)"; }; \
  own_checks() { for check in "$$@"; do step $$check $(MAKE) --no-print-directory $$check; done; }; \
  finish() { took $@ $$(( $$(date +%s) - begin )); \
    if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
    echo "signoff: every step ended without a failure; each level's verdict is in its run above"; };

# Release 1.3's layout from release 1.2's cluster, and its resynthesis
SIGNOFF_BUILD_1.3 = build metal-start-check; build metal-final; build metal-used-check; build metal-synth;

# Sign-off of the newest release, 1.3
# Every release is rebuilt with its start check, and only bank 1.2 and
# cluster 1.3 get whole runs. Bank 1.2 is built right after bank 1.0, so
# that its run goes beside the cluster's rebuild and ends before cluster
# 1.3's run, which then has every core.
signoff:
	@$(SIGNOFF_SHELL) \
	build bank-views; \
	build spares-start-check-bank; \
	build spares-bank-views; \
	side embc_bank_spares & bank_spares=$$!; \
	build cluster-views; \
	build eco-start-check; \
	build eco-final; \
	build spares-start-check-cluster; \
	build spares-cluster; \
	$(SIGNOFF_BUILD_1.3) \
	ended embc_bank_spares $$bank_spares; \
	step signoff-embc_cluster_metal $(SIGNOFF) run signoff/embc_cluster_metal.toml -j $(SIGNOFF_CORES); \
	own_checks $(RELEASE_CHECKS_1.3); \
	finish

# Sign-off of every release, 1.0 to 1.3
# Release 1.2's own checks go beside cluster 1.3's run, and the hand-off
# views are written when every release's run has ended.
signoff-all:
	@$(SIGNOFF_SHELL) \
	build bank-views; \
	side embc_bank & bank=$$!; \
	build cluster-views; \
	build spares-bank-views; \
	ended embc_bank $$bank; \
	side embc_bank_spares & bank_spares=$$!; \
	step signoff-embc_cluster $(SIGNOFF) run signoff/embc_cluster.toml -j $(SIGNOFF_MAIN_CORES); \
	build eco-final; \
	build eco-synth; \
	build eco-equiv; \
	ended embc_bank_spares $$bank_spares; \
	checks 1.0 $(RELEASE_CHECKS_1.0) & own=$$!; \
	step signoff-embc_cluster_eco $(SIGNOFF) run signoff/embc_cluster_eco.toml -j $(SIGNOFF_MAIN_CORES); \
	checked 1.0 $$own; \
	build spares-cluster; \
	checks 1.1 $(RELEASE_CHECKS_1.1) & own=$$!; \
	step signoff-embc_cluster_spares $(SIGNOFF) run signoff/embc_cluster_spares.toml -j $(SIGNOFF_MAIN_CORES); \
	checked 1.1 $$own; \
	$(SIGNOFF_BUILD_1.3) \
	checks 1.2 $(RELEASE_CHECKS_1.2) & own=$$!; \
	step signoff-embc_cluster_metal $(SIGNOFF) run signoff/embc_cluster_metal.toml -j $(SIGNOFF_MAIN_CORES); \
	checked 1.2 $$own; \
	build handoff-views; \
	own_checks $(RELEASE_CHECKS_1.3); \
	finish

# Whole runs of one release's levels
# A cluster's run reads its bank's own run, which must have ended first.
signoff-bank: bank-views
	$(SIGNOFF) run signoff/embc_bank.toml -j $(SIGNOFF_CORES)
signoff-cluster: cluster-views
	$(SIGNOFF) run signoff/embc_cluster.toml -j $(SIGNOFF_CORES)
signoff-eco: eco-final eco-synth
	$(SIGNOFF) run signoff/embc_cluster_eco.toml -j $(SIGNOFF_CORES)
signoff-spares: spares-cluster
	$(SIGNOFF) run signoff/embc_bank_spares.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/embc_cluster_spares.toml -j $(SIGNOFF_CORES)
signoff-metal: metal-final metal-synth
	$(SIGNOFF) run signoff/embc_cluster_metal.toml -j $(SIGNOFF_CORES)
