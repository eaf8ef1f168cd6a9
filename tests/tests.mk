# Landing checks

include tools/equiv.mk
include tools/regs.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CHECK_EXE ?= openroad
TESTS_BUILD = $(BUILD)/ci_checks
FLOORPLAN_BUILD = $(TESTS_BUILD)/floorplan

CLUSTER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(BUILD)/embc_bank/views/embc_bank.lef

.PHONY: test-flow test-equiv test-early test-early-bank test-early-cluster
.PHONY: test-floorplan test-floorplan-bank test-floorplan-cluster test-floorplan-bad test-floorplan-eco
.PHONY: floorplan-inputs-bank floorplan-inputs-cluster

# Bank through global placement with the flow's checks
# The checks run inside the placement step, which logs their verdict.
test-flow:
	@mkdir -p $(TESTS_BUILD)
	@echo "test-flow: bank synthesis, floorplan and placement"
	@set -o pipefail; start=$$(date +%s); \
	if $(MAKE) --no-print-directory bank-report 2>&1 | tee $(TESTS_BUILD)/flow.log > /dev/null \
	  && grep -q "checks: constraints, macros and supplies clean" $(BUILD)/embc_bank/logs/asap7/embc_bank/base/3_3_place_gp.log; then \
	  echo "test-flow: PASS embc_bank placed, flow checks clean, $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E "^(checks|scan_stitch|scan_swap|pins|macros):|Error" $(TESTS_BUILD)/flow.log | tail -20; \
	  echo "test-flow: FAIL embc_bank, $$(( $$(date +%s) - start )) s, see $(TESTS_BUILD)/flow.log"; exit 1; \
	fi

# Equivalence of the placed bank netlist with the RTL
test-equiv: test-flow
	@echo "test-equiv: placed bank netlist against the RTL"
	@set -o pipefail; start=$$(date +%s); \
	if $(MAKE) --no-print-directory bank-equiv 2>&1 | tee $(TESTS_BUILD)/equiv.log | grep -E "equiv_netlist:|Verdict"; then \
	  echo "test-equiv: PASS embc_bank equivalent, $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -5 $(TESTS_BUILD)/equiv.log; \
	  echo "test-equiv: FAIL embc_bank, $$(( $$(date +%s) - start )) s, see $(TESTS_BUILD)/equiv.log"; exit 1; \
	fi

# Early sign-off of each level
# The bank runs on its placed design, release 1.4's cluster on its
# synthesized netlist, which needs bank 1.2's routed views.
test-early: test-early-bank test-early-cluster
test-early-bank: test-flow
	@echo "test-early: embc_bank from the placed design"
	@start=$$(date +%s); \
	if $(SIGNOFF) run signoff/embc_bank.toml --early $(BUILD)/embc_bank/placed.def \
	  --out $(BUILD)/signoff-ci/embc_bank.early -j $(SIGNOFF_CORES); then \
	  echo "test-early: PASS embc_bank, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-early: FAIL embc_bank, $$(( $$(date +%s) - start )) s, see $(BUILD)/signoff-ci/embc_bank.early"; exit 1; \
	fi
test-early-cluster:
	@mkdir -p $(TESTS_BUILD)
	@echo "test-early: embc_cluster release 1.4 synthesis, with bank 1.2 routed for its views"
	@set -o pipefail; start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory c14-synth 2>&1 | tee $(TESTS_BUILD)/cluster_synth.log > /dev/null; then \
	  grep -E "Error|error" $(TESTS_BUILD)/cluster_synth.log | tail -10; \
	  echo "test-early: FAIL embc_cluster, no synthesized netlist, see $(TESTS_BUILD)/cluster_synth.log"; exit 1; \
	fi; \
	echo "test-early: embc_cluster from the synthesized netlist"; \
	if $(SIGNOFF) run signoff/embc_cluster_14.toml --early $(BUILD)/embc_cluster_14/synth/synth.v \
	  --out $(BUILD)/signoff-ci/embc_cluster_14.early -j $(SIGNOFF_CORES); then \
	  echo "test-early: PASS embc_cluster, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-early: FAIL embc_cluster, $$(( $$(date +%s) - start )) s, see $(BUILD)/signoff-ci/embc_cluster_14.early"; exit 1; \
	fi

# Floorplan databases at the start of placement, as DEF
# A level that fails to place still gets its floorplan written, and the
# check then fails on the missing placed design.
floorplan-inputs-bank: test-flow
	@mkdir -p $(FLOORPLAN_BUILD)
	@rm -f $(FLOORPLAN_BUILD)/embc_bank_start.def
	@ODB=$(call results,embc_bank)/2_floorplan.odb DEF=$(FLOORPLAN_BUILD)/embc_bank_start.def \
	  $(call pnr_script,tests/stage_def.tcl) > $(FLOORPLAN_BUILD)/embc_bank_start.log 2>&1 \
	  || echo "test-floorplan: embc_bank floorplan not written as DEF"
floorplan-inputs-cluster:
	@mkdir -p $(FLOORPLAN_BUILD)
	@rm -f $(FLOORPLAN_BUILD)/embc_cluster_start.def $(FLOORPLAN_BUILD)/embc_cluster_placed.def
	@echo "test-floorplan: embc_cluster release 1.4 floorplan"
	@if $(MAKE) --no-print-directory c14-floorplan > $(FLOORPLAN_BUILD)/embc_cluster_floorplan.log 2>&1; then \
	  ODB=$(call results,embc_cluster_14)/2_floorplan.odb DEF=$(FLOORPLAN_BUILD)/embc_cluster_start.def \
	    $(call pnr_script,tests/stage_def.tcl) > $(FLOORPLAN_BUILD)/embc_cluster_start.log 2>&1 \
	    || echo "test-floorplan: embc_cluster floorplan not written as DEF"; \
	else \
	  grep -E "^Error" $(FLOORPLAN_BUILD)/embc_cluster_floorplan.log | tail -3; \
	  echo "test-floorplan: embc_cluster floorplan failed"; \
	fi
	@echo "test-floorplan: embc_cluster release 1.4 placement"
	@if $(MAKE) --no-print-directory c14-place > $(FLOORPLAN_BUILD)/embc_cluster_place.log 2>&1; then \
	  ODB=$(call results,embc_cluster_14)/3_place.odb DEF=$(FLOORPLAN_BUILD)/embc_cluster_placed.def \
	    $(call pnr_script,tests/stage_def.tcl) > $(FLOORPLAN_BUILD)/embc_cluster_placed.log 2>&1 \
	    || echo "test-floorplan: embc_cluster placement not written as DEF"; \
	else \
	  grep -E "^Error" $(FLOORPLAN_BUILD)/embc_cluster_place.log | tail -3; \
	  echo "test-floorplan: embc_cluster placement failed"; \
	fi
	@cat flow/embc_cluster/config.mk flow/embc_cluster_14/config.mk > $(FLOORPLAN_BUILD)/embc_cluster_14_config.mk

# floorplan_check LEVEL,LEFS,START_DEF,PLACED_DEF,CONFIG: floorplan and scan targets
define floorplan_check
	LEVEL=$(1) LEFS="$(2)" START_DEF=$(3) PLACED_DEF=$(4) CONFIG=$(5) SDC=constraints/$(1).sdc \
	  $(CHECK_EXE) -exit -no_splash -no_init tests/floorplan_targets.tcl 2>&1 \
	  | grep -E "^(PASS|FAIL) |^floorplan_targets:|Error"
endef
bank_floorplan_check = $(call floorplan_check,embc_bank,$(BANK_LEFS),$(1),$(2),$(3))
cluster_floorplan_check = $(call floorplan_check,embc_cluster,$(CLUSTER_LEFS),$(1),$(2),$(3))
c14_floorplan_check = $(call floorplan_check,embc_cluster,$(C14_LEFS),$(1),$(2),$(3))

# Floorplan and scan targets of each level
test-floorplan: test-floorplan-bank test-floorplan-cluster
test-floorplan-bank: floorplan-inputs-bank
	@echo "test-floorplan: embc_bank"
	@set -o pipefail; start=$$(date +%s); \
	if $(call bank_floorplan_check,$(FLOORPLAN_BUILD)/embc_bank_start.def,$(BUILD)/embc_bank/placed.def,flow/embc_bank/config.mk); then \
	  echo "test-floorplan: PASS embc_bank, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_bank, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
test-floorplan-cluster: floorplan-inputs-cluster
	@echo "test-floorplan: embc_cluster release 1.4"
	@set -o pipefail; start=$$(date +%s); \
	if $(call c14_floorplan_check,$(FLOORPLAN_BUILD)/embc_cluster_start.def,$(FLOORPLAN_BUILD)/embc_cluster_placed.def,$(FLOORPLAN_BUILD)/embc_cluster_14_config.mk); then \
	  echo "test-floorplan: PASS embc_cluster, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_cluster, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Floorplan and scan targets of release 1.1's cluster
# The ECO has no floorplan or placement of its own: its final DEF stands for
# both, with the cluster's settings, which the ECO's stages read too.
FLOORPLAN_ECO_DEF = $(BUILD)/embc_cluster_eco/final/embc_cluster.def
FLOORPLAN_ECO_BUILD = $(BUILD)/floorplan-eco
test-floorplan-eco:
	@mkdir -p $(FLOORPLAN_ECO_BUILD)
	@echo "test-floorplan: embc_cluster release 1.1 from $(FLOORPLAN_ECO_DEF)"
	@set -o pipefail; start=$$(date +%s); \
	if $(call cluster_floorplan_check,$(FLOORPLAN_ECO_DEF),$(FLOORPLAN_ECO_DEF),flow/embc_cluster/config.mk) \
	  | tee $(FLOORPLAN_ECO_BUILD)/embc_cluster.log; then \
	  echo "test-floorplan: PASS embc_cluster release 1.1, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_cluster release 1.1, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# The floorplan check on bad inputs
# Each case is an edited copy of a level's placed design, floorplan or
# settings, and must fail at the check it was made for.
test-floorplan-bad: floorplan-inputs-bank floorplan-inputs-cluster
	@rm -rf $(FLOORPLAN_BUILD)/cases
	@tclsh tests/cases/floorplan_bad_cases.tcl embc_bank $(BUILD)/embc_bank/placed.def \
	  $(FLOORPLAN_BUILD)/embc_bank_start.def flow/embc_bank/config.mk $(FLOORPLAN_BUILD)/cases/embc_bank \
	  && tclsh tests/cases/floorplan_bad_cases.tcl embc_cluster $(FLOORPLAN_BUILD)/embc_cluster_placed.def \
	  $(FLOORPLAN_BUILD)/embc_cluster_start.def $(FLOORPLAN_BUILD)/embc_cluster_14_config.mk $(FLOORPLAN_BUILD)/cases/embc_cluster \
	  || { echo "test-floorplan-bad: FAIL the bad cases could not be written"; exit 1; }
	@set -o pipefail; start=$$(date +%s); missed=0; \
	for folder in $(FLOORPLAN_BUILD)/cases/*/*/; do \
	  folder=$${folder%/}; name=$$(basename $$folder); level=$$(basename $$(dirname $$folder)); expect=$$(cat $$folder/expect); \
	  if [ $$level = embc_bank ]; then \
	    $(call bank_floorplan_check,$$folder/start.def,$$folder/placed.def,$$folder/config.mk) > $$folder/result.txt; \
	  else \
	    $(call c14_floorplan_check,$$folder/start.def,$$folder/placed.def,$$folder/config.mk) > $$folder/result.txt; \
	  fi; \
	  verdict=$$?; \
	  line=$$(grep -E "^FAIL +$$level +$$expect " $$folder/result.txt | sed 's/  */ /g' | cut -d' ' -f4-); \
	  if [ $$verdict -eq 0 ]; then \
	    echo "test-floorplan-bad: $$level $$name passed the check"; missed=$$((missed + 1)); \
	  elif [ -n "$$line" ]; then \
	    echo "test-floorplan-bad: $$level $$name failed at $$expect: $$line"; \
	  else \
	    echo "test-floorplan-bad: $$level $$name failed, but not at $$expect"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then \
	  echo "test-floorplan-bad: PASS every bad case failed at its check, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan-bad: FAIL $$missed bad cases were not caught, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Floorplan and scan targets of release 1.2
# The spares move no start cell, so the bank's floorplan is release 1.0's,
# written from its floorplan database, and each level's final DEF with the
# spares stands for its placed design. The cluster has no floorplan of its
# own, as in release 1.1, and is read with the bank abstract of release 1.2.
.PHONY: floorplan-spares-start test-floorplan-spares spares-scan-fail-cases
FLOORPLAN_SPARES_BUILD = $(BUILD)/floorplan-spares
FLOORPLAN_SPARES_BANK_DEF ?= $(BUILD)/embc_bank_spares/final/embc_bank.def
FLOORPLAN_SPARES_CLUSTER_DEF ?= $(BUILD)/embc_cluster_spares/final/embc_cluster.def
SPARES_CASE_NETLIST ?= $(BUILD)/embc_bank_spares/final/embc_bank.v
FLOORPLAN_SPARES_CLUSTER_LEFS = $(filter-out $(BUILD)/embc_bank/views/embc_bank.lef,$(CLUSTER_LEFS)) \
  $(BUILD)/embc_bank_spares/views/embc_bank.lef
spares_cluster_floorplan_check = $(call floorplan_check,embc_cluster,$(FLOORPLAN_SPARES_CLUSTER_LEFS),$(1),$(2),$(3))
floorplan-spares-start:
	@mkdir -p $(FLOORPLAN_SPARES_BUILD)
	@rm -f $(FLOORPLAN_SPARES_BUILD)/embc_bank_start.def
	@ODB=$(call results,embc_bank)/2_floorplan.odb DEF=$(FLOORPLAN_SPARES_BUILD)/embc_bank_start.def \
	  $(call pnr_script,tests/stage_def.tcl) > $(FLOORPLAN_SPARES_BUILD)/embc_bank_start.log 2>&1 \
	  || echo "test-floorplan: embc_bank floorplan of release 1.0 not written as DEF"
test-floorplan-spares: floorplan-spares-start
	@set -o pipefail; status=0; start=$$(date +%s); \
	echo "test-floorplan: embc_bank release 1.2 from $(FLOORPLAN_SPARES_BANK_DEF)"; \
	if $(call bank_floorplan_check,$(FLOORPLAN_SPARES_BUILD)/embc_bank_start.def,$(FLOORPLAN_SPARES_BANK_DEF),flow/embc_bank/config.mk) \
	  | tee $(FLOORPLAN_SPARES_BUILD)/embc_bank.log; then \
	  echo "test-floorplan: PASS embc_bank release 1.2, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_bank release 1.2, $$(( $$(date +%s) - start )) s"; status=1; \
	fi; \
	start=$$(date +%s); \
	echo "test-floorplan: embc_cluster release 1.2 from $(FLOORPLAN_SPARES_CLUSTER_DEF)"; \
	if $(call spares_cluster_floorplan_check,$(FLOORPLAN_SPARES_CLUSTER_DEF),$(FLOORPLAN_SPARES_CLUSTER_DEF),flow/embc_cluster/config.mk) \
	  | tee $(FLOORPLAN_SPARES_BUILD)/embc_cluster.log; then \
	  echo "test-floorplan: PASS embc_cluster release 1.2, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_cluster release 1.2, $$(( $$(date +%s) - start )) s"; status=1; \
	fi; \
	exit $$status

# The scan scripts on a spare flop whose clock is on a leaf net
# The bank's spare_0_sdff0 takes the leaf clock net of a flop on a chain, in
# a copy of the final DEF and of the netlist. The floorplan check, the chain
# table and the shift simulation must each fail on it, the floorplan check
# at scan_chains. Each case runs even after an earlier one is missed, and
# the target fails at its end.
SPARES_CASES = $(FLOORPLAN_SPARES_BUILD)/cases
spares-scan-fail-cases: floorplan-spares-start
	@rm -rf $(SPARES_CASES) && mkdir -p $(SPARES_CASES)
	@tclsh tests/cases/spares/spare_flop_clock.tcl $(FLOORPLAN_SPARES_BANK_DEF) $(SPARES_CASES)/embc_bank_spare_clock.def \
	  && tclsh tests/cases/spares/spare_flop_clock.tcl $(SPARES_CASE_NETLIST) $(SPARES_CASES)/embc_bank_spare_clock.v \
	  || { echo "spares-scan-fail-cases: FAIL the bad cases could not be written"; exit 1; }
	@set -o pipefail; missed=""; \
	echo "case floorplan: expecting scan_chains to fail on spare_0_sdff0"; \
	$(call bank_floorplan_check,$(FLOORPLAN_SPARES_BUILD)/embc_bank_start.def,$(SPARES_CASES)/embc_bank_spare_clock.def,flow/embc_bank/config.mk) \
	  > $(SPARES_CASES)/floorplan.log 2>&1; status=$$?; \
	grep -E "^FAIL " $(SPARES_CASES)/floorplan.log; \
	if [ $$status -eq 1 ] && grep -qE "^FAIL +embc_bank +scan_chains .*spare_0_sdff0 is on no chain and is no listed spare: CLK on" $(SPARES_CASES)/floorplan.log; then \
	  echo "case floorplan: failed as expected"; else echo "case floorplan: exit $$status, not the expected failure"; missed="$$missed floorplan"; fi; \
	echo "case chain table: expecting a fault on spare_0_sdff0"; \
	LEVEL=embc_bank NETLIST=$(SPARES_CASES)/embc_bank_spare_clock.v LIBS="$(CHECKS_LIBS_slow)" \
	  CSV=$(SPARES_CASES)/embc_bank_scan_chains.csv \
	  $(CHECKS_STA) -no_init -no_splash -exit -threads $(CHECKS_THREADS) flow/handoff/scan_chains.tcl \
	  > $(SPARES_CASES)/scan_chains.log 2>&1; status=$$?; \
	grep -E "^(  fault|scan_chains embc_bank)" $(SPARES_CASES)/scan_chains.log; \
	if [ $$status -eq 1 ] && grep -q "fault: spare_0_sdff0 is on no chain (spare with CLK on" $(SPARES_CASES)/scan_chains.log; then \
	  echo "case chain table: failed as expected"; else echo "case chain table: exit $$status, not the expected failure"; missed="$$missed chain_table"; fi; \
	$(MAKE) --no-print-directory scanshift-spare-clock SCANSHIFT_SPARES_BANK_NETLIST=$(SPARES_CASE_NETLIST) \
	  || missed="$$missed scan_shift"; \
	if [ -n "$$missed" ]; then echo "spares-scan-fail-cases: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "spares-scan-fail-cases: PASS, each scan script failed on the spare flop clocked from a leaf net"

# Floorplan and scan targets of release 1.3
# Release 1.3 places nothing, so its final DEF stands for the floorplan and
# the placement, read with the bank abstract of release 1.2. The spare flops
# that the change wired in are traced on their chain like any other flop.
.PHONY: test-floorplan-metal scan-chains-metal
FLOORPLAN_METAL_BUILD = $(BUILD)/floorplan-metal
FLOORPLAN_METAL_DEF ?= $(BUILD)/embc_cluster_metal/final/embc_cluster.def
test-floorplan-metal:
	@mkdir -p $(FLOORPLAN_METAL_BUILD)
	@echo "test-floorplan: embc_cluster release 1.3 from $(FLOORPLAN_METAL_DEF)"
	@set -o pipefail; start=$$(date +%s); \
	if $(call spares_cluster_floorplan_check,$(FLOORPLAN_METAL_DEF),$(FLOORPLAN_METAL_DEF),flow/embc_cluster/config.mk) \
	  | tee $(FLOORPLAN_METAL_BUILD)/embc_cluster.log; then \
	  echo "test-floorplan: PASS embc_cluster release 1.3, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_cluster release 1.3, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Chain table of release 1.3
# The table is written from the final netlist with the bank's chains of
# release 1.2, and each chain is held to 500 flops and compared with its
# length in release 1.2's committed table.
SCAN_CHAINS_METAL_BUILD = $(BUILD)/scan-chains-metal
SCAN_CHAINS_METAL_NETLIST ?= $(BUILD)/embc_cluster_metal/final/embc_cluster.v
SCAN_CHAINS_METAL_CSV = $(SCAN_CHAINS_METAL_BUILD)/embc_cluster_1.3_scan_chains.csv
SCAN_CHAINS_1.2_CSV = doc/generated/embc_cluster_1.2_scan_chains.csv
scan-chains-metal:
	@mkdir -p $(SCAN_CHAINS_METAL_BUILD)
	@rm -f $(SCAN_CHAINS_METAL_CSV)
	@LEVEL=embc_cluster NAME=embc_cluster_1.3 NETLIST=$(SCAN_CHAINS_METAL_NETLIST) \
	  LIBS="$(CHECKS_LIBS_slow) $(BUILD)/embc_bank_spares/views/embc_bank_slow.lib" \
	  BLOCK_CHAINS="embc_bank doc/generated/embc_bank_1.2_scan_chains.csv" CSV=$(SCAN_CHAINS_METAL_CSV) \
	  $(CHECKS_STA) -no_init -no_splash -exit -threads $(CHECKS_THREADS) flow/handoff/scan_chains.tcl \
	  > $(SCAN_CHAINS_METAL_BUILD)/scan_chains.log 2>&1; status=$$?; \
	grep -E '^(scan_chains|  fault)' $(SCAN_CHAINS_METAL_BUILD)/scan_chains.log; \
	[ -s $(SCAN_CHAINS_METAL_CSV) ] || { echo "scan-chains-metal: FAIL no chain table, see $(SCAN_CHAINS_METAL_BUILD)/scan_chains.log"; exit 1; }; \
	awk -F, 'FNR == 1 { file++ } /^[0-9]/ { if (file == 1) before[$$1] = $$5; else { count++; after[$$1] = $$5 } } \
	  END { longest = 0; for (chain in after) { if (after[chain] + 0 > longest) longest = after[chain] + 0; \
	      if (!(chain in before)) { print "scan-chains-metal: chain " chain " is not in release 1.2"; bad = 1 } \
	      else if (after[chain] != before[chain]) print "scan-chains-metal: chain " chain " has " after[chain] " flops, " before[chain] " in release 1.2" } \
	    for (chain in before) if (!(chain in after)) { print "scan-chains-metal: chain " chain " of release 1.2 is missing"; bad = 1 } \
	    print "scan-chains-metal: " count " chains, the longest " longest " flops (at most 500)"; \
	    exit (bad || longest > 500 || count == 0) }' $(SCAN_CHAINS_1.2_CSV) $(SCAN_CHAINS_METAL_CSV) || status=1; \
	if [ $$status -eq 0 ]; then echo "scan-chains-metal: PASS $(SCAN_CHAINS_METAL_CSV)"; \
	else echo "scan-chains-metal: FAIL, see $(SCAN_CHAINS_METAL_BUILD)/scan_chains.log"; exit 1; fi

# Floorplan and scan targets of release 1.4
# Release 1.4 has a floorplan and placement of its own. The check reads its
# floorplan and placed databases, written as DEF, and then its final DEF with
# the spares in place of the placed design, each with bank 1.2's abstract.
# The settings are release 1.0's cluster settings followed by release 1.4's,
# the order in which the stages read them.
.PHONY: floorplan-inputs-c14 test-floorplan-c14
FLOORPLAN_C14_BUILD = $(BUILD)/floorplan-c14
FLOORPLAN_C14_FINAL_DEF ?= $(BUILD)/embc_cluster_14/final/embc_cluster.def
floorplan-inputs-c14: THREADS = $(CHECKS_THREADS)
floorplan-inputs-c14:
	@mkdir -p $(FLOORPLAN_C14_BUILD)
	@rm -f $(FLOORPLAN_C14_BUILD)/embc_cluster_start.def $(FLOORPLAN_C14_BUILD)/embc_cluster_placed.def
	@cat flow/embc_cluster/config.mk flow/embc_cluster_14/config.mk > $(FLOORPLAN_C14_BUILD)/config.mk
	@echo "test-floorplan: embc_cluster release 1.4 floorplan and placement as DEF"
	@ODB=$(call results,embc_cluster_14)/2_floorplan.odb DEF=$(FLOORPLAN_C14_BUILD)/embc_cluster_start.def \
	  $(call pnr_script,tests/stage_def.tcl) > $(FLOORPLAN_C14_BUILD)/embc_cluster_start.log 2>&1 \
	  || echo "test-floorplan: embc_cluster release 1.4 floorplan not written as DEF"
	@ODB=$(call results,embc_cluster_14)/3_place.odb DEF=$(FLOORPLAN_C14_BUILD)/embc_cluster_placed.def \
	  $(call pnr_script,tests/stage_def.tcl) > $(FLOORPLAN_C14_BUILD)/embc_cluster_placed.log 2>&1 \
	  || echo "test-floorplan: embc_cluster release 1.4 placement not written as DEF"
test-floorplan-c14: floorplan-inputs-c14
	@set -o pipefail; status=0; start=$$(date +%s); \
	echo "test-floorplan: embc_cluster release 1.4 from 3_place.odb"; \
	if $(call spares_cluster_floorplan_check,$(FLOORPLAN_C14_BUILD)/embc_cluster_start.def,$(FLOORPLAN_C14_BUILD)/embc_cluster_placed.def,$(FLOORPLAN_C14_BUILD)/config.mk) \
	  | tee $(FLOORPLAN_C14_BUILD)/embc_cluster_placed_check.log; then \
	  echo "test-floorplan: PASS embc_cluster release 1.4 placed, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_cluster release 1.4 placed, $$(( $$(date +%s) - start )) s"; status=1; \
	fi; \
	start=$$(date +%s); \
	echo "test-floorplan: embc_cluster release 1.4 from $(FLOORPLAN_C14_FINAL_DEF)"; \
	if $(call spares_cluster_floorplan_check,$(FLOORPLAN_C14_BUILD)/embc_cluster_start.def,$(FLOORPLAN_C14_FINAL_DEF),$(FLOORPLAN_C14_BUILD)/config.mk) \
	  | tee $(FLOORPLAN_C14_BUILD)/embc_cluster_final_check.log; then \
	  echo "test-floorplan: PASS embc_cluster release 1.4 final, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test-floorplan: FAIL embc_cluster release 1.4 final, $$(( $$(date +%s) - start )) s"; status=1; \
	fi; \
	exit $$status

# Chain table of release 1.4
# The table is written from the final netlist with the bank's chains of
# release 1.2. Release 1.4 is a new layout, so no earlier release's lengths
# apply: the table must hold the top's planned chains (SCAN_CHAINS) and the
# bank's chains of each of the four partitions, once each, and no chain may
# exceed 500 flops.
.PHONY: scan-chains-c14 scan-chains-c14-fail-cases
SCAN_CHAINS_C14_BUILD = $(BUILD)/scan-chains-c14
SCAN_CHAINS_C14_NETLIST ?= $(BUILD)/embc_cluster_14/final/embc_cluster.v
SCAN_CHAINS_C14_CSV = $(SCAN_CHAINS_C14_BUILD)/embc_cluster_1.4_scan_chains.csv
SCAN_CHAINS_C14_BANK_CSV = doc/generated/embc_bank_1.2_scan_chains.csv
SCAN_CHAINS_C14_PLAN = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/embc_cluster/config.mk)

# scan_chains_c14_judge NAME,CSV: the table's chains against the plan and the limit
define scan_chains_c14_judge
awk -F, -v name=$(1) -v plan="$(SCAN_CHAINS_C14_PLAN)" -v bank_chains=$$(grep -c '^[0-9]' $(SCAN_CHAINS_C14_BANK_CSV)) \
  'BEGIN { fields = split(plan, field, " "); for (i = 1; i + 2 <= fields; i += 3) planned += field[i + 2] - field[i + 1] + 1; \
      planned += 4 * bank_chains; longest = 0 } \
    /^[0-9]/ { count++; if ($$1 in seen) { print name ": chain " $$1 " is listed twice"; bad = 1 } seen[$$1] = 1; \
      if ($$5 + 0 > longest) { longest = $$5 + 0; at = $$1 } } \
    END { for (chain = 0; chain < planned; chain++) if (!(chain in seen)) { print name ": chain " chain " is missing"; bad = 1 } \
      print name ": " count " chains (planned " planned "), the longest " longest " flops, chain " at " (at most 500)"; \
      exit (bad || count != planned || longest > 500 || !planned) }' $(2)
endef

scan-chains-c14:
	@mkdir -p $(SCAN_CHAINS_C14_BUILD)
	@rm -f $(SCAN_CHAINS_C14_CSV)
	@LEVEL=embc_cluster NAME=embc_cluster_1.4 NETLIST=$(SCAN_CHAINS_C14_NETLIST) \
	  LIBS="$(CHECKS_LIBS_slow) $(BUILD)/embc_bank_spares/views/embc_bank_slow.lib" \
	  BLOCK_CHAINS="embc_bank $(SCAN_CHAINS_C14_BANK_CSV)" CSV=$(SCAN_CHAINS_C14_CSV) \
	  $(CHECKS_STA) -no_init -no_splash -exit -threads $(CHECKS_THREADS) flow/handoff/scan_chains.tcl \
	  > $(SCAN_CHAINS_C14_BUILD)/scan_chains.log 2>&1; status=$$?; \
	grep -E '^(scan_chains|  fault)' $(SCAN_CHAINS_C14_BUILD)/scan_chains.log; \
	[ -s $(SCAN_CHAINS_C14_CSV) ] || { echo "scan-chains-c14: FAIL no chain table, see $(SCAN_CHAINS_C14_BUILD)/scan_chains.log"; exit 1; }; \
	$(call scan_chains_c14_judge,scan-chains-c14,$(SCAN_CHAINS_C14_CSV)) || status=1; \
	if [ $$status -eq 0 ]; then echo "scan-chains-c14: PASS $(SCAN_CHAINS_C14_CSV)"; \
	else echo "scan-chains-c14: FAIL, see $(SCAN_CHAINS_C14_BUILD)/scan_chains.log"; exit 1; fi

# The chain table check on two edited copies of release 1.4's table
# One copy lacks chain 5, the other gives chain 0 a length of 501 flops, and
# the check must fail on each.
SCAN_CHAINS_C14_CASES = $(SCAN_CHAINS_C14_BUILD)/cases
scan-chains-c14-fail-cases:
	@rm -rf $(SCAN_CHAINS_C14_CASES) && mkdir -p $(SCAN_CHAINS_C14_CASES)
	@[ -s $(SCAN_CHAINS_C14_CSV) ] \
	  && grep -v '^5,' $(SCAN_CHAINS_C14_CSV) > $(SCAN_CHAINS_C14_CASES)/chain_missing.csv \
	  && awk -F, -v OFS=, '$$1 == "0" { $$5 = 501 } { print }' $(SCAN_CHAINS_C14_CSV) > $(SCAN_CHAINS_C14_CASES)/chain_long.csv \
	  || { echo "scan-chains-c14-fail-cases: FAIL the cases could not be written from $(SCAN_CHAINS_C14_CSV)"; exit 1; }
	@missed=""; \
	echo "case chain_missing: expecting chain 5 to be missing"; \
	$(call scan_chains_c14_judge,case,$(SCAN_CHAINS_C14_CASES)/chain_missing.csv) > $(SCAN_CHAINS_C14_CASES)/chain_missing.log; status=$$?; \
	cat $(SCAN_CHAINS_C14_CASES)/chain_missing.log; \
	if [ $$status -eq 1 ] && grep -q '^case: chain 5 is missing' $(SCAN_CHAINS_C14_CASES)/chain_missing.log; then \
	  echo "case chain_missing: failed as expected"; else echo "case chain_missing: exit $$status, not the expected failure"; missed="$$missed chain_missing"; fi; \
	echo "case chain_long: expecting a chain of 501 flops"; \
	$(call scan_chains_c14_judge,case,$(SCAN_CHAINS_C14_CASES)/chain_long.csv) > $(SCAN_CHAINS_C14_CASES)/chain_long.log; status=$$?; \
	cat $(SCAN_CHAINS_C14_CASES)/chain_long.log; \
	if [ $$status -eq 1 ] && grep -q 'the longest 501 flops, chain 0 ' $(SCAN_CHAINS_C14_CASES)/chain_long.log; then \
	  echo "case chain_long: failed as expected"; else echo "case chain_long: exit $$status, not the expected failure"; missed="$$missed chain_long"; fi; \
	if [ -n "$$missed" ]; then echo "scan-chains-c14-fail-cases: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "scan-chains-c14-fail-cases: PASS, the chain table check failed on each edited table"

# Register halves at the release of both resets
# The halves run alone, with the acknowledge and its read data reaching the
# fabric half 1.25 ns late, the most that the crossing constraints allow. The
# cluster's RTL has no delays, so its bench cannot show this race.
.PHONY: regs-release regs-release-bad
REGS_BUILD = $(BUILD)/regs-release
REGS_TB = tests/cases/regs/embc_regs_release_tb.sv
regs_files = models/ICGx1_ASAP7_75t_R.v $(addprefix $(1)/,common/embc_clock_gate.v common/embc_sync.v \
  common/embc_reset_sync.v top/embc_regs_ahb.v top/embc_regs_core.v) $(REGS_TB)

# regs_report LOG: the testbench's first faults, progress and verdict
regs_report = grep -m 5 "\] FAULT " $(1) | cut -c1-200; \
  grep -E "^\[.*\] (regs release|phase .*ID:|the settle)|^REGS " $(1) | cut -c1-200

regs-release: c14-sources
	@mkdir -p $(REGS_BUILD)
	@echo "regs-release: release 1.4's register halves, log in $(REGS_BUILD)/regs_release.log"
	@start=$$(date +%s); \
	$(call regs_sim,embc_regs_release_tb,$(call regs_files,$(C14_SOURCES)/rtl),$(REGS_BUILD)/regs_release.log); status=$$?; \
	$(call regs_report,$(REGS_BUILD)/regs_release.log); \
	summary=$$(grep -o "regs release summary: .*" $(REGS_BUILD)/regs_release.log); \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(REGS_BUILD)/regs_release.log)" = "REGS PASS" ]; then \
	  echo "regs-release: PASS $${summary#regs release summary: }, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "regs-release: FAIL exit status $$status, see $(REGS_BUILD)/regs_release.log"; exit 1; \
	fi

# The same test on a copy whose fabric half waits only 3 cycles after its
# reset, as in release 1.3, which must fail with wrong read data
REGS_BAD_RTL = $(REGS_BUILD)/settle_3/rtl
regs-release-bad: c14-sources
	@rm -rf $(REGS_BUILD)/settle_3 && mkdir -p $(REGS_BUILD)/settle_3
	@cp -r $(C14_SOURCES)/rtl $(REGS_BAD_RTL) \
	  && sed -i "s/ack_settle <= 3'd6;/ack_settle <= 3'd3;/" $(REGS_BAD_RTL)/top/embc_regs_ahb.v \
	  && grep -q "ack_settle <= 3'd3;" $(REGS_BAD_RTL)/top/embc_regs_ahb.v \
	  || { echo "regs-release-bad: FAIL the settle count of 6 was not found in embc_regs_ahb.v"; exit 1; }
	@echo "regs-release-bad: expecting a failure with the settle count at 3, log in $(REGS_BUILD)/settle_3/regs_release.log"
	@$(call regs_sim,embc_regs_release_tb,$(call regs_files,$(REGS_BAD_RTL)),$(REGS_BUILD)/settle_3/regs_release.log); status=$$?; \
	log=$(REGS_BUILD)/settle_3/regs_release.log; \
	$(call regs_report,$$log); \
	wrong=$$(grep -c "FAULT .*: OKAY with " $$log); \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $$log)" = "REGS FAIL" ] && [ $$wrong -gt 0 ]; then \
	  echo "regs-release-bad: PASS the test failed with $$wrong reads ending OKAY with wrong data"; \
	else \
	  echo "regs-release-bad: FAIL exit status $$status with $$wrong wrong reads, not the expected failure"; exit 1; \
	fi
