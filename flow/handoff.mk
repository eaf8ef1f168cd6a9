# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_NOTES = $(HANDOFF)/NOTES
HANDOFF_CLUSTER = $(HANDOFF)/embc_cluster
HANDOFF_LEVELS = embc_bank embc_cluster
HANDOFF_SIGNOFF_embc_bank ?= $(BUILD)/signoff/embc_bank
HANDOFF_SIGNOFF_embc_cluster ?= $(BUILD)/signoff/embc_cluster
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Files of each level
handoff_odb = $(call results,$(1))/6_final.odb
handoff_final = $(BUILD)/$(1)/final/$(1)
handoff_sdc = $(if $(filter func,$(2)),constraints/$(1).sdc constraints/$(1).func.sdc,constraints/$(1).shift.sdc)
handoff_memory_libs = $(if $(filter embc_bank,$(1)),$(BANK_MEMORY_LIBS),$(CLUSTER_MEMORY_LIBS) $(BUILD)/embc_bank/views/embc_bank_$(2).lib)

# handoff_pnr SCRIPT: a script in a place-and-route session of its own
handoff_pnr = $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(1)

# Shell helpers of every step
# note writes a miss into the notes, and the step then fails at its end;
# record notes where a hand-off file came from, for the manifest.
HANDOFF_SHELL = status=0; \
  note() { echo "$$*" >> $(HANDOFF_NOTES); echo "handoff: $$*"; status=1; }; \
  record() { echo "$$2 $$3" >> $(HANDOFF_WORK)/$$1.sources; };

# handoff_unmatched LOG,LEVEL,WHAT: a miss when constraints matched nothing
# Constraints newer than the layout can name ports it does not have; the
# timer only warns, and the views would lack those ports' budgets.
HANDOFF_UNMATCHED = '^\[WARNING STA-[0-9]+\] .* not found'
handoff_unmatched = if grep -qE $(HANDOFF_UNMATCHED) $(1); then \
  note "$(2): constraints of the $(3) match nothing in the layout (warnings: $$(grep -cE $(HANDOFF_UNMATCHED) $(1)), first: $$(grep -m1 -E $(HANDOFF_UNMATCHED) $(1) | cut -d' ' -f3-))"; fi;

.PHONY: handoff-views handoff-gds handoff-abstract handoff-models handoff-files handoff-pins
.PHONY: handoff-rules handoff-scan handoff-manifest handoff-record handoff-fail-cases

# Every view from the present build outputs
# Nothing is rebuilt here. Each step runs even after an earlier one fails, so
# that one call shows every miss, and the target fails at its end.
HANDOFF_STEPS = gds abstract models files pins rules scan
handoff-views:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_REPORTS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level))
	@failed=""; \
	for step in $(HANDOFF_STEPS); do \
	  echo "handoff: $$step"; \
	  $(MAKE) --no-print-directory handoff-$$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; sed -n '/^misses/,$$p' $(HANDOFF)/MANIFEST 2>/dev/null; exit 1; fi; \
	echo "handoff: PASS, views of both levels in $(HANDOFF)"

# GDS named by each level's sign-off configuration
handoff-gds:
	@$(HANDOFF_SHELL) \
	for level in $(HANDOFF_LEVELS); do \
	  gds=$$(sed -n '/^\[files\]/,/^\[/s/^gds *= *"\(.*\)"/\1/p' signoff/$$level.toml); \
	  if [ -z "$$gds" ]; then note "$$level: signoff/$$level.toml names no GDS"; continue; fi; \
	  if [ ! -f "$$gds" ]; then note "$$level: no GDS at $$gds"; continue; fi; \
	  cp -p $$gds $(HANDOFF)/$$level/$$level.gds && record $$level $$level.gds $$gds; \
	  echo "handoff: $$level GDS from $$gds"; \
	done; \
	exit $$status

# Cluster abstract and its kept-track check
handoff-abstract:
	@$(HANDOFF_SHELL) \
	lef=$(HANDOFF_CLUSTER)/embc_cluster.lef; \
	if ODB=$(call handoff_odb,embc_cluster) LEF=$$lef \
	     $(call handoff_pnr,flow/handoff/cluster_abstract.tcl) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	   && ODB=$(call handoff_odb,embc_cluster) LEF=$$lef \
	     $(call handoff_pnr,flow/embc_cluster/open_kept_tracks.tcl) >> $(HANDOFF_WORK)/abstract.log 2>&1; then \
	  record embc_cluster embc_cluster.lef "written from $(call handoff_odb,embc_cluster)"; \
	else \
	  note "embc_cluster: the abstract was not written, see $(HANDOFF_WORK)/abstract.log"; \
	fi; \
	grep -E '^(cluster_abstract|open_kept_tracks):|rror' $(HANDOFF_WORK)/abstract.log; \
	LEVEL=embc_cluster TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$$lef DEF=$(call handoff_final,embc_cluster).def \
	  $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl) > $(HANDOFF_REPORTS)/lef_kept_tracks.txt 2>&1 \
	  || note "embc_cluster: the abstract does not leave exactly the kept M7 tracks open, see $(HANDOFF_REPORTS)/lef_kept_tracks.txt"; \
	grep -E '^(lef_kept_tracks|  )' $(HANDOFF_REPORTS)/lef_kept_tracks.txt; \
	exit $$status

# Cluster timing models, each corner and mode in a session of its own
# Each model is timed again in a top of its own with the constraints it was
# written with, and compared with the routed design's ports.
HANDOFF_MODEL_WORK = $(HANDOFF_WORK)/model
HANDOFF_MODEL_TABLES = $(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(HANDOFF_MODEL_WORK)/design_$(mode)_$(corner).tsv $(HANDOFF_MODEL_WORK)/model_$(mode)_$(corner).tsv))
handoff-models:
	@mkdir -p $(HANDOFF_MODEL_WORK)
	@$(HANDOFF_SHELL) \
	for mode in func shift; do \
	  sdc="$(call handoff_sdc,embc_cluster,shift)"; \
	  [ $$mode = func ] && sdc="$(call handoff_sdc,embc_cluster,func)"; \
	  for corner in SS TT FF; do \
	    flow=$$(case $$corner in SS) echo slow;; TT) echo typical;; *) echo fast;; esac); \
	    name=embc_cluster_$${mode}_$$corner; \
	    if PLATFORM_DIR=$(PLATFORM_DIR) PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) LEVEL=embc_cluster CORNER_NAME=$$flow MODE=$$mode \
	         SDC="$$sdc" MEMORY_LIBS="$(CLUSTER_MEMORY_LIBS) $(BUILD)/embc_bank/views/embc_bank_$$flow.lib" \
	         ODB=$(call handoff_odb,embc_cluster) MODEL=$(HANDOFF_CLUSTER)/$$name.lib \
	         MODEL_SDC=$(HANDOFF_MODEL_WORK)/$${mode}_$$corner.sdc PORTS=$(HANDOFF_MODEL_WORK)/design_$${mode}_$$corner.tsv \
	         $(call handoff_pnr,flow/handoff/timing_model.tcl) > $(HANDOFF_MODEL_WORK)/$$name.log 2>&1; then \
	      record embc_cluster $$name.lib "written from $(call handoff_odb,embc_cluster), $$mode mode, $$corner"; \
	      $(call handoff_unmatched,$(HANDOFF_MODEL_WORK)/$$name.log,embc_cluster,$$mode model at $$corner) \
	    else \
	      note "embc_cluster: no $$mode model at $$corner, see $(HANDOFF_MODEL_WORK)/$$name.log"; \
	    fi; \
	    LEVEL=embc_cluster NETLIST=$(call handoff_final,embc_cluster).v WRAPPER=$(HANDOFF_MODEL_WORK)/model_top.v \
	      MODEL=$(HANDOFF_CLUSTER)/$$name.lib MODEL_SDC=$(HANDOFF_MODEL_WORK)/$${mode}_$$corner.sdc \
	      PORTS=$(HANDOFF_MODEL_WORK)/model_$${mode}_$$corner.tsv \
	      $(call handoff_pnr,flow/handoff/model_ports.tcl) > $(HANDOFF_MODEL_WORK)/$${name}_ports.log 2>&1 \
	      || note "embc_cluster: the $$mode model at $$corner could not be timed, see $(HANDOFF_MODEL_WORK)/$${name}_ports.log"; \
	    grep -hE '^(timing_model|model_ports):' $(HANDOFF_MODEL_WORK)/$$name.log $(HANDOFF_MODEL_WORK)/$${name}_ports.log; \
	  done; \
	done; \
	tclsh flow/handoff/model_compare.tcl $(HANDOFF_REPORTS)/timing_model.txt $(HANDOFF_REPORTS)/timing_model_excerpt.txt $(HANDOFF_MODEL_TABLES) \
	  || note "embc_cluster: the timing models differ from the routed design, see $(HANDOFF_REPORTS)/timing_model.txt"; \
	exit $$status

# Routed netlist, DEF, constraints by mode and sign-off's parasitics
# The parasitics are those that sign-off extracted for each corner it timed.
# A corner without them is a miss, never made up from another extraction.
handoff-files:
	@$(HANDOFF_SHELL) \
	for level in $(HANDOFF_LEVELS); do \
	  for kind in v def; do \
	    file=$(BUILD)/$$level/final/$$level.$$kind; \
	    if [ -f $$file ]; then cp -p $$file $(HANDOFF)/$$level/ && record $$level $$level.$$kind $$file; \
	    else note "$$level: no routed $$kind at $$file"; fi; \
	  done; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory handoff-sdc-$$level.$$mode || status=1; \
	  done; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-spef-$$level || status=1; \
	done; \
	exit $$status

# Constraints of one level and mode, LEVEL.MODE
handoff_level = $(word 1,$(subst ., ,$(1)))
handoff_mode = $(word 2,$(subst ., ,$(1)))
handoff-sdc-%:
	@$(HANDOFF_SHELL) \
	level=$(call handoff_level,$*); mode=$(call handoff_mode,$*); log=$(HANDOFF_WORK)/$*_sdc.log; \
	sources="$(or $(HANDOFF_SDC_FILES),$(call handoff_sdc,$(call handoff_level,$*),$(call handoff_mode,$*)))"; \
	if PLATFORM_DIR=$(PLATFORM_DIR) PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) ODB=$(call handoff_odb,$(call handoff_level,$*)) \
	     MEMORY_LIBS="$(call handoff_memory_libs,$(call handoff_level,$*),slow)" SDC="$$sources" \
	     OUT=$(HANDOFF)/$$level/$*.sdc $(call handoff_pnr,flow/handoff/write_sdc.tcl) > $$log 2>&1; then \
	  record $$level $*.sdc "written from $$sources on $(call handoff_odb,$(call handoff_level,$*))"; \
	  echo "handoff: $$level $$mode constraints"; \
	  $(call handoff_unmatched,$$log,$$level,$$mode mode) \
	else \
	  note "$$level: the $$mode constraints were not written, see $$log"; \
	fi; \
	exit $$status

handoff-spef-%:
	@$(HANDOFF_SHELL) \
	run=$(HANDOFF_SIGNOFF_$*); \
	corners=$$(ls -d $$run/timing/*/*/ 2>/dev/null | xargs -r -n1 basename | sort -u | tr '\n' ' '); \
	if [ -z "$$corners" ]; then \
	  note "$*: no sign-off parasitics, because $$run holds no timed corner; the flow's one-corner SPEF is not handed over in their place"; \
	fi; \
	for corner in $$corners; do \
	  if [ -f $$run/parasitics/$$corner.spef ]; then \
	    cp -p $$run/parasitics/$$corner.spef $(HANDOFF)/$*/$*_$$corner.spef && record $* $*_$$corner.spef $$run/parasitics/$$corner.spef; \
	    echo "handoff: $* $$corner parasitics from $$run"; \
	  else \
	    note "$*: sign-off timed $$corner, but left no parasitics at $$run/parasitics/$$corner.spef"; \
	  fi; \
	done; \
	exit $$status

# Pin table of each level
handoff-pins:
	@$(HANDOFF_SHELL) \
	for level in $(HANDOFF_LEVELS); do \
	  tclsh flow/handoff/pin_table.tcl $(BUILD)/$$level/final/$$level.def $(HANDOFF)/$$level/$${level}_pins.csv \
	    && record $$level $${level}_pins.csv "written from $(BUILD)/$$level/final/$$level.def" \
	    || note "$$level: no pin table"; \
	done; \
	exit $$status

# Manufacturability rules of each level, and their excerpt
handoff-rules:
	@$(HANDOFF_SHELL) \
	$(foreach level,$(HANDOFF_LEVELS),\
	  LEVEL=$(level) DEF=$(CHECKS_DEF_$(level)) LEFS="$(CHECKS_LEFS_$(level))" $(CHECKS_RULES_$(level)) \
	    $(call checks_openroad,checks/rules.tcl) 2>&1 | grep -v '^\[INFO' > $(HANDOFF)/$(level)/$(level)_rules.txt; \
	  record $(level) $(level)_rules.txt "checks/rules.tcl on $(CHECKS_DEF_$(level))";) \
	tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_REPORTS)/rules.txt \
	  $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF)/$(level)/$(level)_rules.txt) \
	  || note "the rules report has a failed or missing rule, see $(HANDOFF_REPORTS)/rules.txt"; \
	exit $$status

# Scan chains of each level, the bank's first for the cluster's list
HANDOFF_SCAN_LIBS_embc_bank = $(CHECKS_LIBS_slow)
HANDOFF_SCAN_LIBS_embc_cluster = $(CHECKS_LIBS_slow) $(BUILD)/embc_bank/views/embc_bank_slow.lib
HANDOFF_SCAN_BLOCKS_embc_cluster = embc_bank $(HANDOFF)/embc_bank/embc_bank_scan_chains.csv
handoff-scan:
	@$(HANDOFF_SHELL) \
	$(foreach level,$(HANDOFF_LEVELS),\
	  LEVEL=$(level) NETLIST=$(call handoff_final,$(level)).v LIBS="$(HANDOFF_SCAN_LIBS_$(level))" \
	    BLOCK_CHAINS="$(HANDOFF_SCAN_BLOCKS_$(level))" CSV=$(HANDOFF)/$(level)/$(level)_scan_chains.csv \
	    $(CHECKS_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/scan_chains.tcl \
	    > $(HANDOFF_WORK)/$(level)_scan_chains.log 2>&1 \
	    && record $(level) $(level)_scan_chains.csv "written from $(call handoff_final,$(level)).v" \
	    || note "$(level): the scan chains could not be listed, see $(HANDOFF_WORK)/$(level)_scan_chains.log"; \
	  grep -E '^(scan_chains|  fault)' $(HANDOFF_WORK)/$(level)_scan_chains.log;) \
	exit $$status

# Manifest of the views
handoff-manifest:
	python3 flow/handoff/manifest.py $(HANDOFF) --folder reports \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF_SIGNOFF_$(level)))

# Copy the excerpts into runs/ and the cluster's tables into doc/generated/
handoff-record:
	cp $(HANDOFF_REPORTS)/timing_model_excerpt.txt runs/handoff_timing_model.txt
	cp $(HANDOFF_REPORTS)/rules.txt runs/handoff_rules.txt
	mkdir -p doc/generated
	cp $(HANDOFF_CLUSTER)/embc_cluster_pins.csv $(HANDOFF_CLUSTER)/embc_cluster_scan_chains.csv doc/generated/
	cp $(HANDOFF)/embc_bank/embc_bank_scan_chains.csv doc/generated/

# Bad inputs of the hand-off checks
# Each check runs on an input that breaks it, from the views that
# handoff-views wrote, and the target fails unless the check fails.
HANDOFF_CASES = $(HANDOFF)/cases
# handoff_expect NAME,PATTERN,COMMAND: pass only if COMMAND fails and prints PATTERN
define handoff_expect
	@echo "case $(1): expecting a failure with '$(2)'"
	@if $(3) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "case $(1): passed, not the expected failure"; exit 1; \
	elif grep -q '$(2)' $(HANDOFF_CASES)/$(1).log; then \
	  grep -m3 -E 'blocked:|open:|fault:|FAIL|timed' $(HANDOFF_CASES)/$(1).log; echo "case $(1): failed as expected"; \
	else \
	  tail -3 $(HANDOFF_CASES)/$(1).log; echo "case $(1): failed, but not as expected"; exit 1; \
	fi
endef
HANDOFF_CASE_LEF = LEVEL=embc_cluster TECH_LEF=$(HANDOFF_TECH_LEF) DEF=$(call handoff_final,embc_cluster).def
handoff-fail-cases:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/views/embc_bank $(HANDOFF_CASES)/views/work
	@tclsh tests/cases/handoff/lef_cases.tcl $(HANDOFF_CLUSTER)/embc_cluster.lef $(HANDOFF_CASES)
	$(call handoff_expect,kept_blocked,kept tracks blocked: 1 of,\
	  $(HANDOFF_CASE_LEF) LEF=$(HANDOFF_CASES)/kept_blocked.lef $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl))
	$(call handoff_expect,kept_pin,blocked: track 80 .* pin lkp_valid,\
	  $(HANDOFF_CASE_LEF) LEF=$(HANDOFF_CASES)/kept_pin.lef $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl))
	$(call handoff_expect,track_open,other tracks left open: 3 of,\
	  $(HANDOFF_CASE_LEF) LEF=$(HANDOFF_CASES)/track_open.lef $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl))
	@tclsh tests/cases/handoff/model_cases.tcl $(HANDOFF_CLUSTER)/embc_cluster_func_SS.lib $(HANDOFF_CASES)/model_slow_setup.lib
	@LEVEL=embc_cluster NETLIST=$(call handoff_final,embc_cluster).v WRAPPER=$(HANDOFF_CASES)/model_top.v \
	  MODEL=$(HANDOFF_CASES)/model_slow_setup.lib MODEL_SDC=$(HANDOFF_MODEL_WORK)/func_SS.sdc \
	  PORTS=$(HANDOFF_CASES)/model_func_SS.tsv $(call handoff_pnr,flow/handoff/model_ports.tcl) > $(HANDOFF_CASES)/model_ports.log 2>&1
	$(call handoff_expect,model_slow_setup,lkp_valid setup differs by,\
	  tclsh flow/handoff/model_compare.tcl $(HANDOFF_CASES)/model_compare.txt $(HANDOFF_CASES)/model_excerpt.txt \
	    $(HANDOFF_MODEL_WORK)/design_func_SS.tsv $(HANDOFF_CASES)/model_func_SS.tsv)
	@mkdir -p $(HANDOFF_CASES)/run/timing/func/SS $(HANDOFF_CASES)/run/timing/func/FF $(HANDOFF_CASES)/run/parasitics
	@echo '*SPEF "ieee 1481-1999"' > $(HANDOFF_CASES)/run/parasitics/SS.spef
	@cat $(HANDOFF)/embc_bank/embc_bank.func.sdc > $(HANDOFF_CASES)/unmatched.sdc
	@echo 'set_input_delay 0 -clock core_clk [get_ports no_such_port]' >> $(HANDOFF_CASES)/unmatched.sdc
	$(call handoff_expect,sdc_unmatched,first: port .no_such_port. not found,\
	  $(MAKE) --no-print-directory handoff-sdc-embc_bank.func HANDOFF=$(HANDOFF_CASES)/views HANDOFF_SDC_FILES=$(HANDOFF_CASES)/unmatched.sdc)
	$(call handoff_expect,spef_missing,sign-off timed FF.* left no parasitics,\
	  $(MAKE) --no-print-directory handoff-spef-embc_bank HANDOFF=$(HANDOFF_CASES)/views HANDOFF_SIGNOFF_embc_bank=$(HANDOFF_CASES)/run)
	@sed '0,/\.SI([^)]*)/s//.SI()/' $(call handoff_final,embc_bank).v > $(HANDOFF_CASES)/embc_bank_cut.v
	$(call handoff_expect,chain_cut,scan_chains embc_bank: FAIL,\
	  LEVEL=embc_bank NETLIST=$(HANDOFF_CASES)/embc_bank_cut.v LIBS="$(HANDOFF_SCAN_LIBS_embc_bank)" \
	  CSV=$(HANDOFF_CASES)/embc_bank_scan_chains.csv \
	  $(CHECKS_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/scan_chains.tcl)
	@sed '/^rule padding:/,$$d' $(HANDOFF)/embc_bank/embc_bank_rules.txt > $(HANDOFF_CASES)/embc_bank_rules_cut.txt
	$(call handoff_expect,rules_cut,embc_bank: no verdict for padding,\
	  tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_CASES)/rules.txt embc_bank=$(HANDOFF_CASES)/embc_bank_rules_cut.txt)
	@echo "handoff-fail-cases: every hand-off check failed on its bad input"
