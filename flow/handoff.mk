# Hand-off views of both levels, releases 1.0 to 1.3

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_NOTES = $(HANDOFF)/NOTES
HANDOFF_CLUSTER = $(HANDOFF)/embc_cluster
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Views and their sources
# Each view is a level of one release, written to a folder and files of its
# own name. The bank is unchanged in release 1.1, so its views serve both
# releases. Release 1.1's cluster comes from the ECO's build and sign-off run.
# Release 1.2 adds spare cells to both levels, and its cluster is built and
# timed with the bank views of release 1.2. Release 1.3 changes the cluster
# alone, in metal, and keeps bank 1.2.
HANDOFF_RELEASES = 1.0 1.1 1.2 1.3
HANDOFF_VIEWS = embc_bank embc_cluster embc_cluster_1.1 embc_bank_1.2 embc_cluster_1.2 embc_cluster_1.3
HANDOFF_CLUSTER_VIEWS = embc_cluster embc_cluster_1.1 embc_cluster_1.2 embc_cluster_1.3
HANDOFF_SIGNOFF_embc_bank ?= $(BUILD)/signoff/embc_bank
HANDOFF_SIGNOFF_embc_cluster ?= $(BUILD)/signoff/embc_cluster
HANDOFF_SIGNOFF_embc_cluster_1.1 ?= $(BUILD)/signoff/embc_cluster_eco
HANDOFF_DESIGN_embc_cluster_1.1 = embc_cluster
HANDOFF_BUILD_embc_cluster_1.1 = $(BUILD)/embc_cluster_eco
HANDOFF_CONFIG_embc_cluster_1.1 = signoff/embc_cluster_eco.toml
HANDOFF_RELEASE_embc_cluster_1.1 = 1.1
HANDOFF_SIGNOFF_embc_bank_1.2 ?= $(BUILD)/signoff/embc_bank_spares
HANDOFF_DESIGN_embc_bank_1.2 = embc_bank
HANDOFF_BUILD_embc_bank_1.2 = $(BUILD)/embc_bank_spares
HANDOFF_CONFIG_embc_bank_1.2 = signoff/embc_bank_spares.toml
HANDOFF_RELEASE_embc_bank_1.2 = 1.2
HANDOFF_SIGNOFF_embc_cluster_1.2 ?= $(BUILD)/signoff/embc_cluster_spares
HANDOFF_DESIGN_embc_cluster_1.2 = embc_cluster
HANDOFF_BUILD_embc_cluster_1.2 = $(BUILD)/embc_cluster_spares
HANDOFF_CONFIG_embc_cluster_1.2 = signoff/embc_cluster_spares.toml
HANDOFF_RELEASE_embc_cluster_1.2 = 1.2
HANDOFF_BANK_VIEWS_embc_cluster_1.2 = $(BUILD)/embc_bank_spares/views
HANDOFF_SIGNOFF_embc_cluster_1.3 ?= $(BUILD)/signoff/embc_cluster_metal
HANDOFF_DESIGN_embc_cluster_1.3 = embc_cluster
HANDOFF_BUILD_embc_cluster_1.3 = $(BUILD)/embc_cluster_metal
HANDOFF_CONFIG_embc_cluster_1.3 = signoff/embc_cluster_metal.toml
HANDOFF_RELEASE_embc_cluster_1.3 = 1.3
HANDOFF_BANK_VIEWS_embc_cluster_1.3 = $(BUILD)/embc_bank_spares/views

# Files of each view
handoff_design = $(or $(HANDOFF_DESIGN_$(1)),$(1))
handoff_build = $(or $(HANDOFF_BUILD_$(1)),$(BUILD)/$(1))
handoff_config = $(or $(HANDOFF_CONFIG_$(1)),signoff/$(1).toml)
handoff_suffix = $(if $(HANDOFF_RELEASE_$(1)),_$(HANDOFF_RELEASE_$(1)))
handoff_odb = $(call handoff_build,$(1))/results/asap7/$(call handoff_design,$(1))/base/6_final.odb
handoff_final = $(call handoff_build,$(1))/final/$(call handoff_design,$(1))
handoff_sdc = $(if $(filter func,$(2)),constraints/$(1).sdc constraints/$(1).func.sdc,constraints/$(1).shift.sdc)
handoff_bank_views = $(or $(HANDOFF_BANK_VIEWS_$(1)),$(BUILD)/embc_bank/views)
handoff_memory_libs = $(if $(filter embc_bank,$(call handoff_design,$(1))),$(BANK_MEMORY_LIBS),$(CLUSTER_MEMORY_LIBS) $(call handoff_bank_views,$(1))/embc_bank_$(2).lib)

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

.PHONY: handoff-views handoff-gds handoff-abstract handoff-abstract-compare handoff-models handoff-files handoff-pins
.PHONY: handoff-rules handoff-scan handoff-spares handoff-committed handoff-manifest handoff-compare-1.2
.PHONY: handoff-record $(addprefix handoff-record-,$(HANDOFF_RELEASES)) $(addprefix handoff-tables-,$(HANDOFF_RELEASES))
.PHONY: handoff-fail-cases

# Every view from the present build outputs
# Nothing is rebuilt here. Each step runs even after an earlier one fails, so
# that one call shows every miss, and the target fails at its end.
HANDOFF_STEPS = gds abstract models files pins rules scan spares committed
handoff-views:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_REPORTS) $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(view))
	@failed=""; \
	for step in $(HANDOFF_STEPS); do \
	  echo "handoff: $$step"; \
	  $(MAKE) --no-print-directory handoff-$$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi; \
	echo "handoff: PASS, views of $(HANDOFF_VIEWS) in $(HANDOFF)"

# GDS named by each view's sign-off configuration
handoff-gds:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  gds=$$(sed -n '/^\[files\]/,/^\[/s/^gds *= *"\(.*\)"/\1/p' $(call handoff_config,$(view))); \
	  if [ -z "$$gds" ]; then \
	    note "$(view): $(call handoff_config,$(view)) names no GDS"; \
	  elif [ ! -f "$$gds" ]; then \
	    note "$(view): no GDS at $$gds"; \
	  else \
	    cp -p $$gds $(HANDOFF)/$(view)/$(view).gds && record $(view) $(view).gds $$gds; \
	    echo "handoff: $(view) GDS from $$gds"; \
	  fi;) \
	exit $$status

# Cluster abstracts and their kept-track checks
handoff-abstract:
	@status=0; \
	for view in $(HANDOFF_CLUSTER_VIEWS); do \
	  $(MAKE) --no-print-directory handoff-abstract-$$view || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-abstract-compare || status=1; \
	$(MAKE) --no-print-directory handoff-compare-1.2 || status=1; \
	exit $$status
handoff-abstract-%:
	@$(HANDOFF_SHELL) \
	lef=$(HANDOFF)/$*/$*.lef; log=$(HANDOFF_WORK)/abstract$(call handoff_suffix,$*).log; \
	report=$(HANDOFF_REPORTS)/lef_kept_tracks$(call handoff_suffix,$*).txt; \
	if ODB=$(call handoff_odb,$*) LEF=$$lef \
	     $(call handoff_pnr,flow/handoff/cluster_abstract.tcl) > $$log 2>&1 \
	   && ODB=$(call handoff_odb,$*) LEF=$$lef \
	     $(call handoff_pnr,flow/embc_cluster/open_kept_tracks.tcl) >> $$log 2>&1; then \
	  record $* $*.lef "written from $(call handoff_odb,$*)"; \
	else \
	  note "$*: the abstract was not written, see $$log"; \
	fi; \
	grep -E '^(cluster_abstract|open_kept_tracks):|rror' $$log; \
	LEVEL=$(call handoff_design,$*) TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$$lef DEF=$(call handoff_final,$*).def \
	  $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl) > $$report 2>&1 \
	  || note "$*: the abstract does not leave exactly the kept M7 tracks open, see $$report"; \
	grep -E '^(lef_kept_tracks|  )' $$report; \
	exit $$status

# Each cluster abstract against that of the release it follows
# Releases 1.1 and 1.3 keep the outline, ports and pins, so each abstract
# should equal the one before it. The pins are also compared by name, since
# the same pins can be written in another order. Any difference is printed
# and written out for the chip's integration, and is no miss; a missing
# abstract is one.
HANDOFF_ABSTRACT_PAIRS = 1.0:embc_cluster:1.1:embc_cluster_1.1 1.2:embc_cluster_1.2:1.3:embc_cluster_1.3
handoff-abstract-compare:
	@status=0; \
	for pair in $(HANDOFF_ABSTRACT_PAIRS); do \
	  IFS=: read old_release old_view new_release new_view <<< "$$pair"; \
	  old=$(HANDOFF)/$$old_view/$$old_view.lef; new=$(HANDOFF)/$$new_view/$$new_view.lef; \
	  report=$(HANDOFF_REPORTS)/abstract_$${old_release}_$$new_release.txt; \
	  if [ ! -f $$old ] || [ ! -f $$new ]; then \
	    echo "handoff: no abstract of both releases $$old_release and $$new_release to compare"; status=1; continue; \
	  fi; \
	  { echo "Cluster abstract of release $$new_release against release $$old_release"; \
	    echo "$$old_release: $$(sha256sum < $$old | cut -d' ' -f1) $$old_view/$$old_view.lef"; \
	    echo "$$new_release: $$(sha256sum < $$new | cut -d' ' -f1) $$new_view/$$new_view.lef"; \
	    tclsh flow/handoff/abstract_compare.tcl $$old $$new || status=1; \
	    cmp -s $$old $$new || diff $$old $$new | head -200; } > $$report; \
	  grep -E '^abstract' $$report | sed "s/^abstracts:/handoff: cluster abstract of release $$new_release against $$old_release:/"; \
	  if grep -q '^abstracts: differ' $$report; then sed -n '5,44s/^/handoff:   /p' $$report; fi; \
	done; \
	exit $$status

# Release 1.2's views against those they follow
# The bank's abstract and timing views of release 1.2 are compared with
# release 1.0's, and its cluster abstract with release 1.1's. The spares
# load no port, so any difference is reported for the chip's integration,
# and is no miss; a view that is missing is one.
HANDOFF_COMPARE_1.2 = \
  bank_abstract:1.0:$(BUILD)/embc_bank/views/embc_bank.lef:$(BUILD)/embc_bank_spares/views/embc_bank.lef \
  $(foreach corner,slow typical fast,\
    bank_$(corner):1.0:$(BUILD)/embc_bank/views/embc_bank_$(corner).lib:$(BUILD)/embc_bank_spares/views/embc_bank_$(corner).lib) \
  cluster_abstract:1.1:$(HANDOFF)/embc_cluster_1.1/embc_cluster_1.1.lef:$(HANDOFF)/embc_cluster_1.2/embc_cluster_1.2.lef
handoff-compare-1.2:
	@report=$(HANDOFF_REPORTS)/compare_1.2.txt; \
	{ echo "Bank abstract and timing views of release 1.2 against release 1.0, cluster abstract against release 1.1"; \
	  for entry in $(HANDOFF_COMPARE_1.2); do \
	    IFS=: read name release old new <<< "$$entry"; \
	    if [ ! -f $$old ] || [ ! -f $$new ]; then echo "$$name: missing, $$old or $$new"; \
	    elif cmp -s $$old $$new; then echo "$$name: equal to release $$release"; \
	    else echo "$$name: differs from release $$release in $$(diff $$old $$new | grep -c '^[<>]') lines"; fi; \
	  done; \
	  for entry in $(HANDOFF_COMPARE_1.2); do \
	    IFS=: read name release old new <<< "$$entry"; \
	    [ -f $$old ] && [ -f $$new ] || continue; \
	    echo; echo "$$name"; \
	    echo "$$release: $$(sha256sum < $$old | cut -d' ' -f1) $${old#$(EMBC_ROOT)/}"; \
	    echo "1.2: $$(sha256sum < $$new | cut -d' ' -f1) $${new#$(EMBC_ROOT)/}"; \
	    cmp -s $$old $$new || diff $$old $$new | head -200; \
	  done; } > $$report; \
	grep -E '^[a-z_]+: (equal|differs|missing)' $$report | sed 's/^/handoff: /'; \
	! grep -q '^[a-z_]*: missing' $$report

# Cluster timing models, each corner and mode in a session of its own
# Each model is timed again in a top of its own with the constraints it was
# written with, and compared with the routed design's ports.
handoff_model_work = $(HANDOFF_WORK)/model$(call handoff_suffix,$(1))
handoff_model_tables = $(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(call handoff_model_work,$(1))/design_$(mode)_$(corner).tsv $(call handoff_model_work,$(1))/model_$(mode)_$(corner).tsv))
handoff-models:
	@status=0; \
	for view in $(HANDOFF_CLUSTER_VIEWS); do \
	  $(MAKE) --no-print-directory handoff-models-$$view || status=1; \
	done; \
	exit $$status
handoff-models-%:
	@mkdir -p $(call handoff_model_work,$*)
	@$(HANDOFF_SHELL) \
	work=$(call handoff_model_work,$*); \
	for mode in func shift; do \
	  sdc="$(call handoff_sdc,$(call handoff_design,$*),shift)"; \
	  [ $$mode = func ] && sdc="$(call handoff_sdc,$(call handoff_design,$*),func)"; \
	  for corner in SS TT FF; do \
	    flow=$$(case $$corner in SS) echo slow;; TT) echo typical;; *) echo fast;; esac); \
	    name=$*_$${mode}_$$corner; \
	    if PLATFORM_DIR=$(PLATFORM_DIR) PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) LEVEL=$(call handoff_design,$*) \
	         LIBRARY_NAME=$(subst .,_,$*)_$${mode}_$$flow CORNER_NAME=$$flow MODE=$$mode SDC="$$sdc" \
	         MEMORY_LIBS="$(call handoff_memory_libs,$*,$$flow)" \
	         ODB=$(call handoff_odb,$*) MODEL=$(HANDOFF)/$*/$$name.lib \
	         MODEL_SDC=$$work/$${mode}_$$corner.sdc PORTS=$$work/design_$${mode}_$$corner.tsv \
	         $(call handoff_pnr,flow/handoff/timing_model.tcl) > $$work/$$name.log 2>&1; then \
	      record $* $$name.lib "written from $(call handoff_odb,$*), $$mode mode, $$corner"; \
	      $(call handoff_unmatched,$$work/$$name.log,$*,$$mode model at $$corner) \
	    else \
	      note "$*: no $$mode model at $$corner, see $$work/$$name.log"; \
	    fi; \
	    LEVEL=$(call handoff_design,$*) NETLIST=$(call handoff_final,$*).v WRAPPER=$$work/model_top.v \
	      MODEL=$(HANDOFF)/$*/$$name.lib MODEL_SDC=$$work/$${mode}_$$corner.sdc \
	      PORTS=$$work/model_$${mode}_$$corner.tsv \
	      $(call handoff_pnr,flow/handoff/model_ports.tcl) > $$work/$${name}_ports.log 2>&1 \
	      || note "$*: the $$mode model at $$corner could not be timed, see $$work/$${name}_ports.log"; \
	    grep -hE '^(timing_model|model_ports):' $$work/$$name.log $$work/$${name}_ports.log; \
	  done; \
	done; \
	RELEASE="$(HANDOFF_RELEASE_$*)" tclsh flow/handoff/model_compare.tcl \
	  $(HANDOFF_REPORTS)/timing_model$(call handoff_suffix,$*).txt $(HANDOFF_REPORTS)/timing_model$(call handoff_suffix,$*)_excerpt.txt \
	  $(call handoff_model_tables,$*) \
	  || note "$*: the timing models differ from the routed design, see $(HANDOFF_REPORTS)/timing_model$(call handoff_suffix,$*).txt"; \
	exit $$status

# Routed netlist, DEF, constraints by mode and sign-off's parasitics
# The parasitics are those that sign-off extracted for each corner it timed.
# A corner without them is a miss, never made up from another extraction.
handoff-files:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  for kind in v def; do \
	    file=$(call handoff_final,$(view)).$$kind; \
	    if [ -f $$file ]; then cp -p $$file $(HANDOFF)/$(view)/$(view).$$kind && record $(view) $(view).$$kind $$file; \
	    else note "$(view): no routed $$kind at $$file"; fi; \
	  done;) \
	for view in $(HANDOFF_VIEWS); do \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory handoff-sdc-$$view.$$mode || status=1; \
	  done; \
	done; \
	for view in $(HANDOFF_VIEWS); do \
	  $(MAKE) --no-print-directory handoff-spef-$$view || status=1; \
	done; \
	exit $$status

# Constraints of one view and mode, VIEW.MODE
handoff_view = $(basename $(1))
handoff_mode = $(patsubst .%,%,$(suffix $(1)))
handoff-sdc-%:
	@$(HANDOFF_SHELL) \
	view=$(call handoff_view,$*); mode=$(call handoff_mode,$*); log=$(HANDOFF_WORK)/$*_sdc.log; \
	sources="$(or $(HANDOFF_SDC_FILES),$(call handoff_sdc,$(call handoff_design,$(call handoff_view,$*)),$(call handoff_mode,$*)))"; \
	if PLATFORM_DIR=$(PLATFORM_DIR) PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) ODB=$(call handoff_odb,$(call handoff_view,$*)) \
	     MEMORY_LIBS="$(call handoff_memory_libs,$(call handoff_view,$*),slow)" SDC="$$sources" \
	     OUT=$(HANDOFF)/$$view/$*.sdc $(call handoff_pnr,flow/handoff/write_sdc.tcl) > $$log 2>&1; then \
	  record $$view $*.sdc "written from $$sources on $(call handoff_odb,$(call handoff_view,$*))"; \
	  echo "handoff: $$view $$mode constraints"; \
	  $(call handoff_unmatched,$$log,$$view,$$mode mode) \
	else \
	  note "$$view: the $$mode constraints were not written, see $$log"; \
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

# Pin table of each view
handoff-pins:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  tclsh flow/handoff/pin_table.tcl $(call handoff_final,$(view)).def $(HANDOFF)/$(view)/$(view)_pins.csv $(view) \
	    && record $(view) $(view)_pins.csv "written from $(call handoff_final,$(view)).def" \
	    || note "$(view): no pin table";) \
	exit $$status

# Manufacturability rules of each view, and an excerpt for each release
# Release 1.0's bank report serves releases 1.0 and 1.1. A cluster is read
# with the bank abstract of its own release.
HANDOFF_RULES_1.0 = embc_bank embc_cluster
HANDOFF_RULES_1.1 = embc_bank embc_cluster_1.1
HANDOFF_RULES_1.2 = embc_bank_1.2 embc_cluster_1.2
HANDOFF_RULES_1.3 = embc_bank_1.2 embc_cluster_1.3
handoff_rules_lefs = $(patsubst $(BUILD)/embc_bank/views/%,$(call handoff_bank_views,$(1))/%,$(CHECKS_LEFS_$(call handoff_design,$(1))))
handoff-rules:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  LEVEL=$(call handoff_design,$(view)) DEF=$(call handoff_final,$(view)).def \
	    LEFS="$(call handoff_rules_lefs,$(view))" $(CHECKS_RULES_$(call handoff_design,$(view))) \
	    $(call checks_openroad,checks/rules.tcl) 2>&1 | grep -v '^\[INFO' > $(HANDOFF)/$(view)/$(view)_rules.txt; \
	  record $(view) $(view)_rules.txt "checks/rules.tcl on $(call handoff_final,$(view)).def";) \
	tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_REPORTS)/rules.txt \
	  $(foreach view,$(HANDOFF_RULES_1.0),$(view)=$(HANDOFF)/$(view)/$(view)_rules.txt) \
	  || note "the rules report of release 1.0 has a failed or missing rule, see $(HANDOFF_REPORTS)/rules.txt"; \
	tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_REPORTS)/rules_1.1.txt \
	  $(foreach view,$(HANDOFF_RULES_1.1),$(view)=$(HANDOFF)/$(view)/$(view)_rules.txt) \
	  || note "the rules report of release 1.1 has a failed or missing rule, see $(HANDOFF_REPORTS)/rules_1.1.txt"; \
	tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_REPORTS)/rules_1.2.txt \
	  $(foreach view,$(HANDOFF_RULES_1.2),$(view)=$(HANDOFF)/$(view)/$(view)_rules.txt) \
	  || note "the rules report of release 1.2 has a failed or missing rule, see $(HANDOFF_REPORTS)/rules_1.2.txt"; \
	tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_REPORTS)/rules_1.3.txt \
	  $(foreach view,$(HANDOFF_RULES_1.3),$(view)=$(HANDOFF)/$(view)/$(view)_rules.txt) \
	  || note "the rules report of release 1.3 has a failed or missing rule, see $(HANDOFF_REPORTS)/rules_1.3.txt"; \
	exit $$status

# Scan chains of each view, the bank's first for the clusters' lists
# Release 1.2's cluster reads the bank of its own release, as does 1.3's.
HANDOFF_SCAN_LIBS_embc_bank = $(CHECKS_LIBS_slow)
HANDOFF_SCAN_LIBS_embc_cluster = $(CHECKS_LIBS_slow) $(BUILD)/embc_bank/views/embc_bank_slow.lib
HANDOFF_SCAN_BLOCKS_embc_cluster = embc_bank $(HANDOFF)/embc_bank/embc_bank_scan_chains.csv
HANDOFF_SCAN_LIBS_embc_cluster_1.2 = $(CHECKS_LIBS_slow) $(call handoff_bank_views,embc_cluster_1.2)/embc_bank_slow.lib
HANDOFF_SCAN_BLOCKS_embc_cluster_1.2 = embc_bank $(HANDOFF)/embc_bank_1.2/embc_bank_1.2_scan_chains.csv
HANDOFF_SCAN_LIBS_embc_cluster_1.3 = $(HANDOFF_SCAN_LIBS_embc_cluster_1.2)
HANDOFF_SCAN_BLOCKS_embc_cluster_1.3 = $(HANDOFF_SCAN_BLOCKS_embc_cluster_1.2)
handoff_scan_setting = $(or $(HANDOFF_SCAN_$(1)_$(2)),$(HANDOFF_SCAN_$(1)_$(call handoff_design,$(2))))
handoff-scan:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  LEVEL=$(call handoff_design,$(view)) NAME=$(view) NETLIST=$(call handoff_final,$(view)).v \
	    LIBS="$(call handoff_scan_setting,LIBS,$(view))" \
	    BLOCK_CHAINS="$(call handoff_scan_setting,BLOCKS,$(view))" CSV=$(HANDOFF)/$(view)/$(view)_scan_chains.csv \
	    $(CHECKS_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/scan_chains.tcl \
	    > $(HANDOFF_WORK)/$(view)_scan_chains.log 2>&1 \
	    && record $(view) $(view)_scan_chains.csv "written from $(call handoff_final,$(view)).v" \
	    || note "$(view): the scan chains could not be listed, see $(HANDOFF_WORK)/$(view)_scan_chains.log"; \
	  grep -E '^(scan_chains|  fault)' $(HANDOFF_WORK)/$(view)_scan_chains.log;) \
	exit $$status

# Spare cells of each view from release 1.2 on, with the clock leaves near them
# Release 1.3 places no island of its own, so its table is checked against
# release 1.2's island plan, and marks the spares that its change wired
# into the logic.
HANDOFF_SPARE_VIEWS = embc_bank_1.2 embc_cluster_1.2 embc_cluster_1.3
HANDOFF_ISLANDS_embc_cluster_1.3 = $(BUILD)/embc_cluster_spares/islands/islands.txt
HANDOFF_USED_embc_cluster_1.3 = metal/used_spares.txt
handoff_islands = $(or $(HANDOFF_ISLANDS_$(1)),$(call handoff_build,$(1))/islands/islands.txt)
HANDOFF_CLOCKS_embc_bank = clk
HANDOFF_CLOCKS_embc_cluster = core_clk fab_clk
handoff-spares:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_SPARE_VIEWS),\
	  VIEW=$(view) ODB=$(call handoff_odb,$(view)) CLOCK_PORTS="$(HANDOFF_CLOCKS_$(call handoff_design,$(view)))" \
	    ISLANDS=$(call handoff_islands,$(view)) USED=$(HANDOFF_USED_$(view)) \
	    CSV=$(HANDOFF)/$(view)/$(view)_spares.csv LEAVES=$(HANDOFF)/$(view)/$(view)_spare_leaves.csv \
	    $(call handoff_pnr,flow/handoff/spare_table.tcl) > $(HANDOFF_WORK)/$(view)_spares.log 2>&1 \
	    && record $(view) $(view)_spares.csv "written from $(call handoff_odb,$(view))" \
	    && record $(view) $(view)_spare_leaves.csv "written from $(call handoff_odb,$(view))" \
	    || note "$(view): no spare table, see $(HANDOFF_WORK)/$(view)_spares.log"; \
	  grep -E '^spare_table' $(HANDOFF_WORK)/$(view)_spares.log;) \
	exit $$status

# Tables of each release, as committed under doc/generated
HANDOFF_TABLES_1.0 = embc_cluster/embc_cluster_pins.csv embc_cluster/embc_cluster_scan_chains.csv \
  embc_bank/embc_bank_scan_chains.csv
HANDOFF_TABLES_1.1 = embc_cluster_1.1/embc_cluster_1.1_pins.csv embc_cluster_1.1/embc_cluster_1.1_scan_chains.csv
HANDOFF_TABLES_1.2 = embc_cluster_1.2/embc_cluster_1.2_pins.csv embc_cluster_1.2/embc_cluster_1.2_scan_chains.csv \
  embc_bank_1.2/embc_bank_1.2_scan_chains.csv \
  $(foreach view,embc_bank_1.2 embc_cluster_1.2,$(view)/$(view)_spares.csv $(view)/$(view)_spare_leaves.csv)
HANDOFF_TABLES_1.3 = $(foreach table,pins scan_chains spares spare_leaves,embc_cluster_1.3/embc_cluster_1.3_$(table).csv)
HANDOFF_COMMITTED ?= doc/generated
HANDOFF_COMMITTED_REPORT ?= $(HANDOFF_REPORTS)/committed_tables.txt

# Committed tables against those just written
# A later release must leave the tables of the earlier ones byte-equal, and
# a release's own tables are committed once its views are final, so any
# difference or missing table is a miss.
handoff-committed:
	@$(HANDOFF_SHELL) \
	report=$(HANDOFF_COMMITTED_REPORT); \
	{ echo "Tables in $(HANDOFF_COMMITTED) against those of the hand-off"; \
	  for entry in $(foreach release,$(HANDOFF_RELEASES),$(addprefix $(release):,$(HANDOFF_TABLES_$(release)))); do \
	    release=$${entry%%:*}; table=$${entry#*:}; name=$$(basename $$table); \
	    committed=$(HANDOFF_COMMITTED)/$$name; written=$(HANDOFF)/$$table; \
	    if [ ! -f $$written ]; then echo "$$name: missing, release $$release wrote no $$table"; \
	    elif [ ! -f $$committed ]; then echo "$$name: missing, release $$release has no $$committed"; \
	    elif cmp -s $$committed $$written; then echo "$$name: equal, release $$release"; \
	    else echo "$$name: differs, release $$release, in $$(diff $$committed $$written | grep -c '^[<>]') lines"; fi; \
	  done; \
	  for entry in $(foreach release,$(HANDOFF_RELEASES),$(HANDOFF_TABLES_$(release))); do \
	    committed=$(HANDOFF_COMMITTED)/$$(basename $$entry); written=$(HANDOFF)/$$entry; \
	    [ -f $$committed ] && [ -f $$written ] && ! cmp -s $$committed $$written || continue; \
	    echo; echo "$$committed against $$entry"; diff $$committed $$written | head -40; \
	  done; } > $$report; \
	echo "handoff: $$(grep -c ': equal, ' $$report) tables equal to those in $(HANDOFF_COMMITTED)"; \
	while read -r line; do \
	  note "committed table $$line"; \
	done < <(grep -E '^[a-z0-9_.]+: (differs|missing)' $$report); \
	exit $$status

# Manifest of the views
handoff-manifest:
	python3 flow/handoff/manifest.py $(HANDOFF) --folder reports \
	  $(foreach view,$(HANDOFF_VIEWS),--level $(view)=$(HANDOFF_SIGNOFF_$(view)))

# Copy the excerpts into runs/ and the tables into doc/generated/
# Later releases' go under names of their own, so that release 1.0's stay.
handoff-record: $(addprefix handoff-record-,$(HANDOFF_RELEASES))
$(addprefix handoff-tables-,$(HANDOFF_RELEASES)): handoff-tables-%:
	mkdir -p doc/generated
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_TABLES_$*)) doc/generated/
handoff-record-1.0: handoff-tables-1.0
	cp $(HANDOFF_REPORTS)/timing_model_excerpt.txt runs/handoff_timing_model.txt
	cp $(HANDOFF_REPORTS)/rules.txt runs/handoff_rules.txt
handoff-record-1.1: handoff-tables-1.1
	cp $(HANDOFF_REPORTS)/timing_model_1.1_excerpt.txt runs/handoff_1.1_timing_model.txt
	cp $(HANDOFF_REPORTS)/rules_1.1.txt runs/handoff_1.1_rules.txt
# The comparisons keep their verdicts and checksums; the differing lines
# stay in the hand-off's reports.
handoff-record-1.2: handoff-tables-1.2
	cp $(HANDOFF_REPORTS)/timing_model_1.2_excerpt.txt runs/handoff_1.2_timing_model.txt
	cp $(HANDOFF_REPORTS)/rules_1.2.txt runs/handoff_1.2_rules.txt
	sed -e '/^[<>-]/d' -e '/^[0-9][0-9,]*[acd][0-9][0-9,]*$$/d' $(HANDOFF_REPORTS)/compare_1.2.txt > runs/handoff_1.2_compare.txt
handoff-record-1.3: handoff-tables-1.3
	cp $(HANDOFF_REPORTS)/timing_model_1.3_excerpt.txt runs/handoff_1.3_timing_model.txt
	cp $(HANDOFF_REPORTS)/rules_1.3.txt runs/handoff_1.3_rules.txt
	sed -e '/^[<>-]/d' -e '/^[0-9][0-9,]*[acd][0-9][0-9,]*$$/d' $(HANDOFF_REPORTS)/abstract_1.2_1.3.txt > runs/handoff_1.3_compare.txt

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
# The last used spare of release 1.3 is left off a copy of the list.
HANDOFF_CASE_USED = $(firstword $(shell tail -n 1 $(HANDOFF_USED_embc_cluster_1.3)))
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
	  MODEL=$(HANDOFF_CASES)/model_slow_setup.lib MODEL_SDC=$(call handoff_model_work,embc_cluster)/func_SS.sdc \
	  PORTS=$(HANDOFF_CASES)/model_func_SS.tsv $(call handoff_pnr,flow/handoff/model_ports.tcl) > $(HANDOFF_CASES)/model_ports.log 2>&1
	$(call handoff_expect,model_slow_setup,lkp_valid setup differs by,\
	  tclsh flow/handoff/model_compare.tcl $(HANDOFF_CASES)/model_compare.txt $(HANDOFF_CASES)/model_excerpt.txt \
	    $(call handoff_model_work,embc_cluster)/design_func_SS.tsv $(HANDOFF_CASES)/model_func_SS.tsv)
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
	$(call handoff_expect,spare_table_none,no spare cells,\
	  VIEW=embc_bank ODB=$(call handoff_odb,embc_bank) CLOCK_PORTS=clk \
	  CSV=$(HANDOFF_CASES)/spares.csv LEAVES=$(HANDOFF_CASES)/spare_leaves.csv $(call handoff_pnr,flow/handoff/spare_table.tcl))
	@grep -v '^$(HANDOFF_CASE_USED) ' $(HANDOFF_USED_embc_cluster_1.3) > $(HANDOFF_CASES)/used_short.txt
	$(call handoff_expect,spare_used_unlisted,$(HANDOFF_CASE_USED) drives logic,\
	  VIEW=embc_cluster_1.3 ODB=$(call handoff_odb,embc_cluster_1.3) CLOCK_PORTS="$(HANDOFF_CLOCKS_embc_cluster)" \
	  USED=$(HANDOFF_CASES)/used_short.txt CSV=$(HANDOFF_CASES)/used_spares.csv LEAVES=$(HANDOFF_CASES)/used_spare_leaves.csv \
	  $(call handoff_pnr,flow/handoff/spare_table.tcl))
	@mkdir -p $(HANDOFF_CASES)/committed && cp $(HANDOFF_COMMITTED)/*.csv $(HANDOFF_CASES)/committed/
	@sed -i '3s/,inv,/,buf,/' $(HANDOFF_CASES)/committed/embc_cluster_1.2_spares.csv
	$(call handoff_expect,committed_changed,embc_cluster_1.2_spares.csv: differs,\
	  $(MAKE) --no-print-directory handoff-committed HANDOFF_COMMITTED=$(HANDOFF_CASES)/committed \
	    HANDOFF_COMMITTED_REPORT=$(HANDOFF_CASES)/committed_tables.txt HANDOFF_NOTES=$(HANDOFF_CASES)/NOTES)
	@awk '!moved && $$1 == "RECT" { $$2 += 0.064; moved = 1 } { print }' \
	  $(HANDOFF)/embc_cluster_1.3/embc_cluster_1.3.lef > $(HANDOFF_CASES)/pin_moved.lef
	@echo "case abstract_pin_moved: expecting 'abstracts: differ in 1 of'"
	@tclsh flow/handoff/abstract_compare.tcl $(HANDOFF)/embc_cluster_1.2/embc_cluster_1.2.lef $(HANDOFF_CASES)/pin_moved.lef \
	  > $(HANDOFF_CASES)/abstract_pin_moved.log 2>&1; \
	cat $(HANDOFF_CASES)/abstract_pin_moved.log; \
	if grep -q '^abstracts: differ in 1 of' $(HANDOFF_CASES)/abstract_pin_moved.log; then \
	  echo "case abstract_pin_moved: told apart as expected"; \
	else \
	  echo "case abstract_pin_moved: not told apart"; exit 1; \
	fi
	@sed '/^rule padding:/,$$d' $(HANDOFF)/embc_bank/embc_bank_rules.txt > $(HANDOFF_CASES)/embc_bank_rules_cut.txt
	$(call handoff_expect,rules_cut,embc_bank: no verdict for padding,\
	  tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_CASES)/rules.txt embc_bank=$(HANDOFF_CASES)/embc_bank_rules_cut.txt)
	@mkdir -p $(HANDOFF_CASES)/manifest/embc_cluster_1.1 $(HANDOFF_CASES)/manifest/work $(HANDOFF_CASES)/partial $(HANDOFF_CASES)/start
	@echo 'GDS of the ECO' > $(HANDOFF_CASES)/manifest/embc_cluster_1.1/embc_cluster_1.1.gds
	@echo 'embc_cluster_1.1.gds build/embc_cluster_eco/final/embc_cluster.gds' > $(HANDOFF_CASES)/manifest/work/embc_cluster_1.1.sources
	@digest=$$(sha256sum < $(HANDOFF_CASES)/manifest/embc_cluster_1.1/embc_cluster_1.1.gds | cut -d' ' -f1); \
	echo "{\"verdict\": \"PARTIAL\", \"inputs\": {\"build/embc_cluster_eco/final/embc_cluster.gds\": \"$$digest\"}}" \
	  > $(HANDOFF_CASES)/partial/report.json; \
	echo "{\"verdict\": \"PASS\", \"inputs\": {\"build/embc_cluster/final/embc_cluster.gds\": \"$$digest\"}}" \
	  > $(HANDOFF_CASES)/start/report.json
	$(call handoff_expect,run_partial,ended in PARTIAL,\
	  python3 flow/handoff/manifest.py $(HANDOFF_CASES)/manifest --level embc_cluster_1.1=$(HANDOFF_CASES)/partial)
	$(call handoff_expect,run_start_gds,records no GDS at build/embc_cluster_eco/final/embc_cluster.gds,\
	  python3 flow/handoff/manifest.py $(HANDOFF_CASES)/manifest --level embc_cluster_1.1=$(HANDOFF_CASES)/start)
	@echo "handoff-fail-cases: every hand-off check failed on its bad input"
