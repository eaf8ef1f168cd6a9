# Project checks beyond the sign-off command

CHECKS_BUILD = $(BUILD)/checks
CHECKS_LEVELS = embc_bank embc_cluster
CHECKS_CLUSTER_BUILD = $(BUILD)/embc_cluster
CHECKS_OPENROAD ?= openroad
CHECKS_STA ?= sta
CHECKS_THREADS ?= 4
CHECKS_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECKS_LIB_DIR = $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_LEF_DIR = $(CHECKS_PLATFORM)/lef
CHECKS_SIGNOFF_BANK ?= $(BUILD)/signoff/embc_bank
CHECKS_SIGNOFF_CLUSTER ?= $(BUILD)/signoff/embc_cluster

# checks_first FILES: the first of FILES that exists
checks_first = $(firstword $(wildcard $(1)))

# checks_openroad SCRIPT: a check in an openroad session of its own
checks_openroad = $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(1)

# Cell and memory views of one corner (SS or FF)
checks_cell_libs = $(foreach vt,RVT LVT SLVT,\
  $(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CHECKS_MEMORY_LIBS = $(foreach memory,fakeram_256x64 fakeram_32x46 fakeregfile_128x64 fakeram7_256x32,$(CHECKS_LIB_DIR)/$(memory).lib)
CHECKS_LIBS_slow = $(call checks_cell_libs,SS) $(CHECKS_MEMORY_LIBS)
CHECKS_LIBS_fast = $(call checks_cell_libs,FF) $(CHECKS_MEMORY_LIBS)
CHECKS_SPEF_CORNER_slow = SS
CHECKS_SPEF_CORNER_fast = FF

# Layouts and their LEFs
# The routed DEF of each level, or its placed DEF until the level is routed.
CHECKS_CELL_LEFS = $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_LEFS_embc_bank = $(CHECKS_CELL_LEFS) \
  $(foreach memory,fakeram_256x64 fakeram_32x46 fakeregfile_128x64,$(CHECKS_LEF_DIR)/$(memory).lef)
CHECKS_LEFS_embc_cluster = $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeram7_256x32.lef $(BUILD)/embc_bank/views/embc_bank.lef
CHECKS_DEF_embc_bank = $(or $(call checks_first,$(BUILD)/embc_bank/final/embc_bank.def $(BUILD)/embc_bank/placed.def),$(BUILD)/embc_bank/final/embc_bank.def)
CHECKS_DEF_embc_cluster = $(or $(call checks_first,$(CHECKS_CLUSTER_BUILD)/final/embc_cluster.def $(CHECKS_CLUSTER_BUILD)/placed.def),\
  $(CHECKS_CLUSTER_BUILD)/final/embc_cluster.def)

# Rule settings of each level
CHECKS_RULES_embc_bank = TRUNK_LAYERS="M5 M6" CLOCK_PORTS="clk"
CHECKS_RULES_embc_cluster = TRUNK_LAYERS="M6 M7" CLOCK_PORTS="core_clk fab_clk" PARTITION_MASTERS="embc_bank" \
  KEPT_LAYER=M7 KEPT_EVERY=4

.PHONY: checks checks-rules checks-slvt checks-skew checks-flat-timing checks-rail checks-fail-cases
.PHONY: checks-eco eco-checks eco-paths

# Every check on the present layouts
checks:
	@status=0; \
	for target in checks-rules checks-slvt checks-skew checks-flat-timing checks-rail; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Manufacturability rules and SLVT share of each level
# Every level is checked even when an earlier one fails.
checks-rules checks-slvt:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $@-$$level || status=1; \
	done; \
	exit $$status
checks-rules-%:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; LEVEL=$* DEF=$(CHECKS_DEF_$*) LEFS="$(CHECKS_LEFS_$*)" $(CHECKS_RULES_$*) \
	  $(call checks_openroad,checks/rules.tcl) 2>&1 | grep -v '^\[INFO' | tee $(CHECKS_BUILD)/rules_$*.log
checks-slvt-%:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; LEVEL=$* DEF=$(CHECKS_DEF_$*) LEFS="$(CHECKS_LEFS_$*)" \
	  $(call checks_openroad,checks/slvt_share.tcl) 2>&1 | grep -v '^\[INFO' | tee $(CHECKS_BUILD)/slvt_$*.log

# Netlists and parasitics of the flat session
# Each level's netlist and parasitics come from one source: sign-off's export
# and extraction where a whole run left them, else the flow's final netlist
# and parasitics. A cluster that is only placed gets a netlist written from
# its placed DEF and parasitics estimated from the placement.
CHECKS_BANK_SIGNED = $(wildcard $(CHECKS_SIGNOFF_BANK)/layout/final.v)
CHECKS_CLUSTER_SIGNED = $(wildcard $(CHECKS_SIGNOFF_CLUSTER)/layout/final.v)
CHECKS_CLUSTER_ROUTED = $(wildcard $(CHECKS_CLUSTER_BUILD)/final/embc_cluster.v)
CHECKS_BANK_BUILD = $(BUILD)/embc_bank
CHECKS_BANK_NETLIST = $(if $(CHECKS_BANK_SIGNED),$(CHECKS_BANK_SIGNED),$(CHECKS_BANK_BUILD)/final/embc_bank.v)
CHECKS_BANK_SPEF = $(strip $(if $(CHECKS_BANK_SIGNED),$(CHECKS_SIGNOFF_BANK)/parasitics/$(CHECKS_SPEF_CORNER_$(1)).spef,\
  $(CHECKS_BANK_BUILD)/results/asap7/embc_bank/base/6_final.spef))
CHECKS_CLUSTER_NETLIST = $(strip $(if $(CHECKS_CLUSTER_SIGNED),$(CHECKS_CLUSTER_SIGNED),\
  $(if $(CHECKS_CLUSTER_ROUTED),$(CHECKS_CLUSTER_ROUTED),$(CHECKS_BUILD)/placed/embc_cluster.v)))
CHECKS_CLUSTER_FLOW_SPEF = $(CHECKS_CLUSTER_BUILD)/results/asap7/embc_cluster/base/6_final.spef
CHECKS_CLUSTER_SPEF = $(strip $(if $(CHECKS_CLUSTER_SIGNED),$(CHECKS_SIGNOFF_CLUSTER)/parasitics/$(CHECKS_SPEF_CORNER_$(1)).spef,\
  $(if $(CHECKS_CLUSTER_ROUTED),$(CHECKS_CLUSTER_FLOW_SPEF),$(CHECKS_BUILD)/placed/embc_cluster.spef)))

$(CHECKS_BUILD)/placed/embc_cluster.v: $(CHECKS_CLUSTER_BUILD)/placed.def checks/placed_parasitics.tcl
	mkdir -p $(dir $@)
	set -o pipefail; DEF=$< LEFS="$(CHECKS_LEFS_embc_cluster)" LIBS="$(CHECKS_LIBS_slow) $(BUILD)/embc_bank/views/embc_bank_slow.lib" \
	  RC_SCRIPT=$(CHECKS_PLATFORM)/setRC.tcl NETLIST=$@ SPEF=$(CHECKS_BUILD)/placed/embc_cluster.spef \
	  $(call checks_openroad,checks/placed_parasitics.tcl) 2>&1 | grep -v '^\[INFO\|STA-1212' | tee $(CHECKS_BUILD)/placed/placed.log
$(CHECKS_BUILD)/placed/embc_cluster.spef: $(CHECKS_BUILD)/placed/embc_cluster.v

# checks_flat_session SCRIPT,MODE,CORNER,SDC,RESULT: one flat session of the cluster
define checks_flat_session
	mkdir -p $(dir $(5))
	-set -o pipefail; TOP=embc_cluster BLOCK=embc_bank BLOCK_INSTANCES="u_bank0 u_bank1 u_bank2 u_bank3" \
	  TOP_NETLIST=$(CHECKS_CLUSTER_NETLIST) BLOCK_NETLIST=$(CHECKS_BANK_NETLIST) \
	  TOP_SPEF=$(call CHECKS_CLUSTER_SPEF,$(3)) BLOCK_SPEF=$(call CHECKS_BANK_SPEF,$(3)) \
	  TYPICAL_ONLY_CELLS="fakeram_256x64 fakeram_32x46 fakeregfile_128x64" \
	  LIBS="$(CHECKS_LIBS_$(3))" SDC="$(4)" MODE=$(2) CORNER=$(3) RESULT=$(5) \
	  $(CHECKS_STA) -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(1) 2>&1 \
	  | grep -v '^Warning 1212' > $(basename $(5)).log
	@grep -E '^(flat|skew|clock skew)' $(basename $(5)).log || true
endef
CHECKS_SDC_func = constraints/embc_cluster.sdc constraints/embc_cluster.func.sdc
CHECKS_SDC_shift = constraints/embc_cluster.shift.sdc
CHECKS_FLAT_INPUTS = $(CHECKS_CLUSTER_NETLIST) $(call CHECKS_CLUSTER_SPEF,slow)
CHECKS_FLAT_RESULTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_BUILD)/flat/$(mode)_$(corner).result))
CHECKS_SKEW_RESULTS = $(foreach corner,slow fast,$(CHECKS_BUILD)/skew/$(corner).result)

# Flat setup and hold, each mode at each corner
# Each session runs at every call, since its inputs can change under it.
.PHONY: checks-force
checks-flat-timing: $(CHECKS_FLAT_RESULTS)
	tclsh checks/summary.tcl "flat timing" $(CHECKS_FLAT_RESULTS)
$(CHECKS_BUILD)/flat/%.result: $(CHECKS_FLAT_INPUTS) checks-force
	$(call checks_flat_session,checks/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECKS_SDC_$(word 1,$(subst _, ,$*))),$@)

# Cluster-wide skew of the core clock in the functional mode
checks-skew: $(CHECKS_SKEW_RESULTS)
	tclsh checks/summary.tcl "clock skew" $(CHECKS_SKEW_RESULTS)
$(CHECKS_BUILD)/skew/%.result: $(CHECKS_FLAT_INPUTS) checks-force
	$(call checks_flat_session,checks/clock_skew.tcl,func,$*,$(CHECKS_SDC_func),$@)

# Static drop of each rail as the chip sees it
# The top's drop at the worst partition's supply pins plus that partition's
# own worst, from the two whole sign-off runs, against the 3% of the supply.
checks-rail:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 checks/rail_drop.py $(CHECKS_SIGNOFF_CLUSTER)/ir $(CHECKS_SIGNOFF_BANK)/ir 3.0 \
	  | tee $(CHECKS_BUILD)/rail_drop.log

# Every check on release 1.1's cluster
# The ECO's layout and its own sign-off run stand in for the cluster's, beside
# release 1.0's bank, which the ECO leaves as it is. The bank's rules and SLVT
# share are therefore those of release 1.0, and are not checked again. The
# results go to a folder of their own, so that release 1.0's stay.
CHECKS_ECO_BUILD = $(BUILD)/embc_cluster_eco
CHECKS_SIGNOFF_CLUSTER_ECO ?= $(BUILD)/signoff/embc_cluster_eco
checks-eco:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	  CHECKS_BUILD=$(BUILD)/checks-eco CHECKS_LEVELS=embc_cluster \
	  CHECKS_CLUSTER_BUILD=$(CHECKS_ECO_BUILD) CHECKS_SIGNOFF_CLUSTER=$(CHECKS_SIGNOFF_CLUSTER_ECO)

# Own checks of release 1.1
# Each runs even after an earlier one fails, and the target fails at its end.
ECO_CHECKS = checks-eco scanshift-eco fourstate-eco test-floorplan-eco
eco-checks:
	@failed=""; \
	for target in $(ECO_CHECKS); do \
	  echo "eco-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-checks: PASS, release 1.1's own checks"

# Failure cases
# Each check is run on an input that breaks it, and the target fails unless
# the check does.
CHECKS_CASES = $(CHECKS_BUILD)/cases
CHECKS_TINY = TOP=flat_top BLOCK=flat_block BLOCK_INSTANCES="u_block0 u_block1" MIN_BLOCK_CELLS=1 \
  TOP_NETLIST=tests/cases/checks/flat_top.v BLOCK_NETLIST=tests/cases/checks/flat_block.v \
  BLOCK_SPEF=tests/cases/checks/flat_block.spef SDC=tests/cases/checks/flat.sdc MODE=func CORNER=slow \
  LIBS="$(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
CHECKS_CASE_RULES = LEFS="$(CHECKS_CELL_LEFS)" TRUNK_LAYERS="M5 M6" CLOCK_PORTS=clk KEPT_LAYER=M7

# checks_expect_failure NAME,STATUS,PATTERN,COMMAND: run COMMAND, and pass only if it exits with STATUS and prints PATTERN
define checks_expect_failure
	@mkdir -p $(CHECKS_CASES)
	@echo "case $(1): expecting exit $(2) and '$(3)'"
	@$(4) > $(CHECKS_CASES)/$(1).log 2>&1; status=$$?; \
	grep -v '^\[INFO\|^Warning 1212' $(CHECKS_CASES)/$(1).log | grep -E 'FAIL|cannot|no result|offending|on kept track|padding:|share|skew:|slack' ; \
	if [ $$status -eq $(2) ] && grep -q '$(3)' $(CHECKS_CASES)/$(1).log; then echo "case $(1): failed as expected"; \
	else echo "case $(1): exit $$status, not the expected failure"; exit 1; fi
endef

checks-fail-cases: $(CHECKS_CASES)/good.def
	@echo "case good: every rule kept"
	@set -o pipefail; $(CHECKS_CASE_RULES) LEVEL=good DEF=$(CHECKS_CASES)/good.def \
	  $(call checks_openroad,checks/rules.tcl) 2>&1 | grep -E '^rules? '
	$(call checks_expect_failure,trunk_low,1,rule clock trunk layers: FAIL,\
	  $(CHECKS_CASE_RULES) LEVEL=trunk_low DEF=$(CHECKS_CASES)/trunk_low.def $(call checks_openroad,checks/rules.tcl))
	$(call checks_expect_failure,kept_track,1,rule kept tracks: FAIL,\
	  $(CHECKS_CASE_RULES) LEVEL=kept_track DEF=$(CHECKS_CASES)/kept_track.def $(call checks_openroad,checks/rules.tcl))
	$(call checks_expect_failure,padding,1,rule padding: FAIL,\
	  $(CHECKS_CASE_RULES) LEVEL=padding DEF=$(CHECKS_CASES)/padding.def $(call checks_openroad,checks/rules.tcl))
	$(call checks_expect_failure,rules_unreadable,2,cannot read DEF,\
	  $(CHECKS_CASE_RULES) LEVEL=missing DEF=$(CHECKS_CASES)/missing.def $(call checks_openroad,checks/rules.tcl))
	$(call checks_expect_failure,slvt_high,1,slvt slvt_high: FAIL,\
	  LEFS="$(CHECKS_CELL_LEFS)" LEVEL=slvt_high DEF=$(CHECKS_CASES)/slvt_high.def $(call checks_openroad,checks/slvt_share.tcl))
	$(call checks_expect_failure,flat_late_block,1,flat timing func slow: FAIL,\
	  $(CHECKS_TINY) TOP_SPEF=tests/cases/checks/flat_top.spef RESULT=$(CHECKS_CASES)/flat_late_block.result \
	  $(CHECKS_STA) -no_init -no_splash -exit checks/flat_timing.tcl)
	$(call checks_expect_failure,flat_unreadable,2,cannot read,\
	  $(CHECKS_TINY) TOP_SPEF=tests/cases/checks/missing.spef RESULT=$(CHECKS_CASES)/flat_unreadable.result \
	  $(CHECKS_STA) -no_init -no_splash -exit checks/flat_timing.tcl)
	$(call checks_expect_failure,skew_late_block,1,clock skew slow: FAIL,\
	  $(CHECKS_TINY) TOP_SPEF=tests/cases/checks/flat_top.spef RESULT=$(CHECKS_CASES)/skew_late_block.result \
	  $(CHECKS_STA) -no_init -no_splash -exit checks/clock_skew.tcl)
	$(call checks_expect_failure,summary_missing,1,flat timing: FAIL,\
	  tclsh checks/summary.tcl "flat timing" tests/cases/checks/flat_pass.result $(CHECKS_CASES)/missing.result)
	$(call checks_expect_failure,rail_high,1,rail drop: FAIL,\
	  python3 checks/rail_drop.py tests/cases/checks/rail_high/top tests/cases/checks/rail_high/bank 3.0)
	$(call checks_expect_failure,rail_unreadable,2,cannot read,\
	  python3 checks/rail_drop.py tests/cases/checks/rail_high/top $(CHECKS_CASES)/missing 3.0)
	@echo "checks-fail-cases: every check failed on its bad input"
$(CHECKS_CASES)/good.def: tests/cases/checks/rules_cases.tcl
	tclsh $< $(CHECKS_CASES)

# Slack at the endpoints that the ECO touched, in release 1.0 and in 1.1
# For the ECO's run record: each release's own netlist and parasitics, at
# SS and FF in the functional mode.
ECO_PATH_RESULTS = $(foreach release,1.0 1.1,$(foreach corner,slow fast,$(BUILD)/eco-paths/$(release)_$(corner).result))
eco-paths: $(ECO_PATH_RESULTS)
	cat $(ECO_PATH_RESULTS)
$(BUILD)/eco-paths/1.0_%.result: checks-force
	$(call checks_flat_session,checks/eco_paths.tcl,func,$*,$(CHECKS_SDC_func),$@)
$(BUILD)/eco-paths/1.1_%.result: CHECKS_CLUSTER_BUILD = $(CHECKS_ECO_BUILD)
$(BUILD)/eco-paths/1.1_%.result: CHECKS_SIGNOFF_CLUSTER = $(CHECKS_SIGNOFF_CLUSTER_ECO)
$(BUILD)/eco-paths/1.1_%.result: checks-force
	$(call checks_flat_session,checks/eco_paths.tcl,func,$*,$(CHECKS_SDC_func),$@)

# Spare-cell islands of release 1.2
# Reach, count and share, ties, open outputs and names of each level's
# spares, on the level's final DEF with the spares. The cluster is read with
# the bank abstract of release 1.2. Every level is checked even when an
# earlier one fails.
.PHONY: checks-spares checks-spares-bank checks-spares-cluster checks-spares-fail-cases
CHECKS_SPARES_BUILD = $(BUILD)/checks-spares
CHECKS_SPARES_LEVEL_bank = embc_bank
CHECKS_SPARES_LEVEL_cluster = embc_cluster
CHECKS_SPARES_DEF_bank ?= $(BUILD)/embc_bank_spares/final/embc_bank.def
CHECKS_SPARES_DEF_cluster ?= $(BUILD)/embc_cluster_spares/final/embc_cluster.def
CHECKS_SPARES_LEFS_bank = $(CHECKS_LEFS_embc_bank)
CHECKS_SPARES_LEFS_cluster = $(CHECKS_CELL_LEFS) $(CHECKS_LEF_DIR)/fakeram7_256x32.lef $(BUILD)/embc_bank_spares/views/embc_bank.lef
checks-spares:
	@status=0; \
	for level in bank cluster; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-spares-$$level || status=1; \
	done; \
	exit $$status
checks-spares-bank checks-spares-cluster: checks-spares-%:
	mkdir -p $(CHECKS_SPARES_BUILD)
	set -o pipefail; LEVEL=$(CHECKS_SPARES_LEVEL_$*) DEF=$(CHECKS_SPARES_DEF_$*) LEFS="$(CHECKS_SPARES_LEFS_$*)" \
	  $(call checks_openroad,checks/spares.tcl) 2>&1 | grep -v '^\[INFO' | tee $(CHECKS_SPARES_BUILD)/spares_$(CHECKS_SPARES_LEVEL_$*).log

# The spare check on the bank's layout with one island removed, and on a
# missing layout
checks-spares-fail-cases: CHECKS_CASES = $(CHECKS_SPARES_BUILD)/cases
checks-spares-fail-cases:
	@mkdir -p $(CHECKS_CASES)
	@tclsh tests/cases/spares/remove_island.tcl $(CHECKS_SPARES_DEF_bank) $(CHECKS_CASES)/island_removed.def \
	  || { echo "checks-spares-fail-cases: FAIL the case could not be written"; exit 1; }
	$(call checks_expect_failure,spares_island_removed,1,spare reach: FAIL,\
	  LEVEL=embc_bank DEF=$(CHECKS_CASES)/island_removed.def LEFS="$(CHECKS_SPARES_LEFS_bank)" \
	  $(call checks_openroad,checks/spares.tcl))
	$(call checks_expect_failure,spares_unreadable,2,cannot read,\
	  LEVEL=embc_bank DEF=$(CHECKS_CASES)/missing.def LEFS="$(CHECKS_SPARES_LEFS_bank)" \
	  $(call checks_openroad,checks/spares.tcl))
	@echo "checks-spares-fail-cases: the spare check failed on each bad input"

# Every check on release 1.2's levels
# The spare layouts and their own sign-off runs stand in for both levels,
# and the results go to a folder of their own, so that the other releases'
# stay.
CHECKS_SPARES_OWN_BUILD = $(BUILD)/checks-1.2
checks-1.2:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	  CHECKS_BUILD=$(CHECKS_SPARES_OWN_BUILD) CHECKS_LEVELS="embc_bank embc_cluster" \
	  CHECKS_DEF_embc_bank=$(CHECKS_SPARES_DEF_bank) CHECKS_LEFS_embc_cluster="$(CHECKS_SPARES_LEFS_cluster)" \
	  CHECKS_CLUSTER_BUILD=$(BUILD)/embc_cluster_spares CHECKS_SIGNOFF_CLUSTER=$(BUILD)/signoff/embc_cluster_spares \
	  CHECKS_BANK_BUILD=$(BUILD)/embc_bank_spares CHECKS_SIGNOFF_BANK=$(BUILD)/signoff/embc_bank_spares

# Own checks of release 1.2, and their bad inputs
# The RTL of release 1.2 is release 1.1's, so the four-state run is 1.1's.
# Each runs even after an earlier one fails, and the target fails at its end.
SPARES_CHECKS = checks-1.2 checks-spares scanshift-spares test-floorplan-spares fourstate-eco \
  spares-start-changed checks-spares-fail-cases spares-scan-fail-cases
.PHONY: checks-1.2 spares-checks
spares-checks:
	@failed=""; \
	for target in $(SPARES_CHECKS); do \
	  echo "spares-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "spares-checks: FAIL:$$failed"; exit 1; fi; \
	echo "spares-checks: PASS, release 1.2's own checks"

# Every check on release 1.3's cluster
# Release 1.3 changes only the top's metal, beside release 1.2's bank, so
# the bank's rules and SLVT share are those of release 1.2 and are not
# checked again. The flat sessions read bank 1.2's sign-off run, or its
# flow's netlist and parasitics until that run exists.
METAL_CHECKS_BUILD = $(BUILD)/checks-1.3
CHECKS_METAL_CLUSTER_BUILD = $(BUILD)/embc_cluster_metal
CHECKS_SIGNOFF_CLUSTER_METAL ?= $(BUILD)/signoff/embc_cluster_metal
CHECKS_SIGNOFF_BANK_SPARES ?= $(BUILD)/signoff/embc_bank_spares
.PHONY: checks-1.3 checks-spares-metal checks-spares-metal-fail-cases metal-paths metal-checks
checks-1.3:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	  CHECKS_BUILD=$(METAL_CHECKS_BUILD) CHECKS_LEVELS=embc_cluster CHECKS_LEFS_embc_cluster="$(CHECKS_SPARES_LEFS_cluster)" \
	  CHECKS_CLUSTER_BUILD=$(CHECKS_METAL_CLUSTER_BUILD) CHECKS_SIGNOFF_CLUSTER=$(CHECKS_SIGNOFF_CLUSTER_METAL) \
	  CHECKS_BANK_BUILD=$(BUILD)/embc_bank_spares CHECKS_SIGNOFF_BANK=$(CHECKS_SIGNOFF_BANK_SPARES)

# Spare islands of release 1.3's cluster
# The spares that the change wired in are read from their committed list
# and must be connected, and every other spare must still be tied and open.
# Reach and count are those of release 1.2, since no cell moved.
CHECKS_METAL_DEF ?= $(CHECKS_METAL_CLUSTER_BUILD)/final/embc_cluster.def
CHECKS_METAL_USED ?= metal/used_spares.txt
checks-spares-metal:
	mkdir -p $(METAL_CHECKS_BUILD)
	set -o pipefail; LEVEL=embc_cluster DEF=$(CHECKS_METAL_DEF) LEFS="$(CHECKS_SPARES_LEFS_cluster)" USED_SPARES=$(CHECKS_METAL_USED) \
	  $(call checks_openroad,checks/spares.tcl) 2>&1 | grep -v '^\[INFO' | tee $(METAL_CHECKS_BUILD)/spares_embc_cluster.log

# The spare check on release 1.3 with a used flop left off the list
checks-spares-metal-fail-cases: CHECKS_CASES = $(METAL_CHECKS_BUILD)/cases
checks-spares-metal-fail-cases:
	@mkdir -p $(CHECKS_CASES)
	@grep -v '^spare_43_sdff1 ' $(CHECKS_METAL_USED) > $(CHECKS_CASES)/used_spares_short.txt; \
	if [ $$(wc -l < $(CHECKS_CASES)/used_spares_short.txt) -ne $$(( $$(wc -l < $(CHECKS_METAL_USED)) - 1 )) ]; then \
	  echo "checks-spares-metal-fail-cases: FAIL the short list could not be written"; exit 1; fi
	$(call checks_expect_failure,spares_used_unlisted,1,spare_43_sdff1 is connected to the logic but is not in the used list,\
	  LEVEL=embc_cluster DEF=$(CHECKS_METAL_DEF) LEFS="$(CHECKS_SPARES_LEFS_cluster)" USED_SPARES=$(CHECKS_CASES)/used_spares_short.txt \
	  $(call checks_openroad,checks/spares.tcl))
	@echo "checks-spares-metal-fail-cases: the spare check failed on the list without a used spare"

# Slack at release 1.3's new endpoints and on the clock leaves it joined
# Both releases are read from the same source: their whole sign-off runs'
# files when every one exists, else the flow's final netlists and
# parasitics, so that the two are compared alike. The bank is release 1.2's
# in both.
METAL_PATHS_BUILD = $(BUILD)/metal-paths
METAL_PATHS_SIGNED = $(and $(wildcard $(BUILD)/signoff/embc_cluster_spares/layout/final.v),\
  $(wildcard $(CHECKS_SIGNOFF_CLUSTER_METAL)/layout/final.v),$(wildcard $(CHECKS_SIGNOFF_BANK_SPARES)/layout/final.v))
METAL_PATHS_SESSIONS = func_slow func_fast shift_fast
METAL_PATHS_RESULTS = $(foreach release,1.2 1.3,$(foreach session,$(METAL_PATHS_SESSIONS),$(METAL_PATHS_BUILD)/$(release)_$(session).result))
metal-paths: $(METAL_PATHS_RESULTS)
	@echo "metal-paths: $(if $(METAL_PATHS_SIGNED),the whole sign-off runs',the flow's final) netlists and parasitics of both releases"
	tclsh checks/metal_paths.tcl table $(METAL_PATHS_BUILD) $(METAL_PATHS_RESULTS)
$(METAL_PATHS_BUILD)/1.2_%.result: export RELEASE = 1.2
$(METAL_PATHS_BUILD)/1.2_%.result: CHECKS_CLUSTER_BUILD = $(BUILD)/embc_cluster_spares
$(METAL_PATHS_BUILD)/1.2_%.result: CHECKS_SIGNOFF_CLUSTER = $(if $(METAL_PATHS_SIGNED),$(BUILD)/signoff/embc_cluster_spares,$(METAL_PATHS_BUILD)/unsigned)
$(METAL_PATHS_BUILD)/1.3_%.result: export RELEASE = 1.3
$(METAL_PATHS_BUILD)/1.3_%.result: CHECKS_CLUSTER_BUILD = $(CHECKS_METAL_CLUSTER_BUILD)
$(METAL_PATHS_BUILD)/1.3_%.result: CHECKS_SIGNOFF_CLUSTER = $(if $(METAL_PATHS_SIGNED),$(CHECKS_SIGNOFF_CLUSTER_METAL),$(METAL_PATHS_BUILD)/unsigned)
$(METAL_PATHS_RESULTS): CHECKS_BANK_BUILD = $(BUILD)/embc_bank_spares
$(METAL_PATHS_RESULTS): CHECKS_SIGNOFF_BANK = $(if $(METAL_PATHS_SIGNED),$(CHECKS_SIGNOFF_BANK_SPARES),$(METAL_PATHS_BUILD)/unsigned)
metal_paths_field = $(word $(1),$(subst _, ,$(2)))
$(METAL_PATHS_BUILD)/%.result: checks-force
	$(call checks_flat_session,checks/metal_paths.tcl,$(call metal_paths_field,2,$*),$(call metal_paths_field,3,$*),\
	  $(CHECKS_SDC_$(call metal_paths_field,2,$*)),$@)
	@grep '^metal_paths' $(basename $@).log || true

# Own checks of release 1.3, and their bad inputs
# Each runs even after an earlier one fails, and the target fails at its end.
METAL_CHECKS = checks-1.3 checks-spares-metal scanshift-metal scan-chains-metal test-floorplan-metal fourstate-metal \
  metal-paths metal-start-changed metal-used-check checks-spares-metal-fail-cases
metal-checks:
	@failed=""; \
	for target in $(METAL_CHECKS); do \
	  echo "metal-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-checks: FAIL:$$failed"; exit 1; fi; \
	echo "metal-checks: PASS, release 1.3's own checks"

# Every check on release 1.4's cluster
# Release 1.4 lays out the top afresh beside release 1.2's bank, which it
# leaves as it is, so the bank's rules and SLVT share are those of release
# 1.2 and are not checked again. Until the top's whole sign-off run exists,
# its netlist and parasitics are those of the spare stage, which wrote the
# layout's last database.
C14_CHECKS_BUILD = $(BUILD)/checks-1.4
CHECKS_C14_CLUSTER_BUILD = $(BUILD)/embc_cluster_14
CHECKS_SIGNOFF_CLUSTER_C14 ?= $(BUILD)/signoff/embc_cluster_14
.PHONY: checks-1.4 checks-spares-c14 checks-spares-c14-fail-cases c14-checks
checks-1.4:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	  CHECKS_BUILD=$(C14_CHECKS_BUILD) CHECKS_LEVELS=embc_cluster CHECKS_LEFS_embc_cluster="$(CHECKS_SPARES_LEFS_cluster)" \
	  CHECKS_CLUSTER_BUILD=$(CHECKS_C14_CLUSTER_BUILD) CHECKS_SIGNOFF_CLUSTER=$(CHECKS_SIGNOFF_CLUSTER_C14) \
	  CHECKS_CLUSTER_FLOW_SPEF=$(BUILD)/embc_cluster_14_spares/results/asap7/embc_cluster_14/base/6_final.spef \
	  CHECKS_BANK_BUILD=$(BUILD)/embc_bank_spares CHECKS_SIGNOFF_BANK=$(CHECKS_SIGNOFF_BANK_SPARES)

# Spare islands of release 1.4's cluster
# Release 1.4 uses no spare, so every spare must be tied and open.
CHECKS_C14_DEF ?= $(CHECKS_C14_CLUSTER_BUILD)/final/embc_cluster.def
checks-spares-c14:
	mkdir -p $(C14_CHECKS_BUILD)
	set -o pipefail; LEVEL=embc_cluster DEF=$(CHECKS_C14_DEF) LEFS="$(CHECKS_SPARES_LEFS_cluster)" \
	  $(call checks_openroad,checks/spares.tcl) 2>&1 | grep -v '^\[INFO' | tee $(C14_CHECKS_BUILD)/spares_embc_cluster.log

# The spare check on release 1.4 with one island removed
# The island whose loss leaves the most cells out of reach is removed, and
# the check must fail on both the reach and the gap in the numbering: the
# whole layout meets the reach, so the reach's failure is the case's own.
checks-spares-c14-fail-cases: CHECKS_CASES = $(C14_CHECKS_BUILD)/cases
checks-spares-c14-fail-cases:
	@mkdir -p $(CHECKS_CASES)
	@tclsh tests/cases/spares/remove_island.tcl $(CHECKS_C14_DEF) $(CHECKS_CASES)/island_removed.def \
	  || { echo "checks-spares-c14-fail-cases: FAIL the case could not be written"; exit 1; }
	$(call checks_expect_failure,spares_c14_island_removed,1,FAIL (reach: [0-9]* cells beyond 20 um; names: 1 faults),\
	  LEVEL=embc_cluster DEF=$(CHECKS_CASES)/island_removed.def LEFS="$(CHECKS_SPARES_LEFS_cluster)" \
	  $(call checks_openroad,checks/spares.tcl))
	@echo "checks-spares-c14-fail-cases: the spare check failed on the layout without an island"

# Own checks of release 1.4, and their bad inputs
# Each runs even after an earlier one fails, and the target fails at its end.
C14_CHECKS = checks-1.4 checks-spares-c14 scanshift-c14 scan-chains-c14 test-floorplan-c14 fourstate-c14 \
  regs-release checks-spares-c14-fail-cases scan-chains-c14-fail-cases regs-release-bad
c14-checks:
	@failed=""; \
	for target in $(C14_CHECKS); do \
	  echo "c14-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "c14-checks: FAIL:$$failed"; exit 1; fi; \
	echo "c14-checks: PASS, release 1.4's own checks"
