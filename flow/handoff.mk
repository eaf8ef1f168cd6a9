# Hand-off views of bank 1.2 and cluster 1.4

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_NOTES = $(HANDOFF)/NOTES
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Views and their sources
# Each view is a level of one release, written to a folder and files of its
# own name. Release 1.4 lays the cluster out afresh beside bank 1.2, which
# is handed over as released. The cluster's database is that of its spare
# stages, and its final files are those of c14-final.
HANDOFF_RELEASE = 1.4
HANDOFF_VIEWS = embc_bank_1.2 embc_cluster_1.4
HANDOFF_CLUSTER_VIEWS = embc_cluster_1.4
HANDOFF_BANK_VIEWS = $(BUILD)/embc_bank_spares/views
HANDOFF_SIGNOFF_embc_bank_1.2 ?= $(BUILD)/signoff/embc_bank_spares
HANDOFF_DESIGN_embc_bank_1.2 = embc_bank
HANDOFF_BUILD_embc_bank_1.2 = $(BUILD)/embc_bank_spares
HANDOFF_CONFIG_embc_bank_1.2 = signoff/embc_bank_spares.toml
HANDOFF_RELEASE_embc_bank_1.2 = 1.2
HANDOFF_SIGNOFF_embc_cluster_1.4 ?= $(BUILD)/signoff/embc_cluster_14
HANDOFF_DESIGN_embc_cluster_1.4 = embc_cluster
HANDOFF_BUILD_embc_cluster_1.4 = $(C14_BUILD)
HANDOFF_ODB_embc_cluster_1.4 = $(SPARES_RESULTS_cluster14)/6_final.odb
HANDOFF_ISLANDS_embc_cluster_1.4 = $(SPARES_BUILD_cluster14)/islands/islands.txt
HANDOFF_CONFIG_embc_cluster_1.4 = signoff/embc_cluster_14.toml
HANDOFF_RELEASE_embc_cluster_1.4 = 1.4

# Files of each view
handoff_design = $(HANDOFF_DESIGN_$(1))
handoff_build = $(HANDOFF_BUILD_$(1))
handoff_config = $(HANDOFF_CONFIG_$(1))
handoff_suffix = _$(HANDOFF_RELEASE_$(1))
handoff_odb = $(or $(HANDOFF_ODB_$(1)),$(call handoff_build,$(1))/results/asap7/$(call handoff_design,$(1))/base/6_final.odb)
handoff_final = $(call handoff_build,$(1))/final/$(call handoff_design,$(1))
handoff_islands = $(or $(HANDOFF_ISLANDS_$(1)),$(call handoff_build,$(1))/islands/islands.txt)
handoff_sdc = $(if $(filter func,$(2)),constraints/$(1).sdc constraints/$(1).func.sdc,constraints/$(1).shift.sdc)
handoff_memory_libs = $(if $(filter embc_bank,$(call handoff_design,$(1))),$(BANK_MEMORY_LIBS),$(CLUSTER_MEMORY_LIBS) $(HANDOFF_BANK_VIEWS)/embc_bank_$(2).lib)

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

.PHONY: handoff-views handoff-gds handoff-abstract handoff-models handoff-files handoff-pins handoff-pin-order
.PHONY: handoff-rules handoff-scan handoff-spares handoff-committed handoff-manifest
.PHONY: handoff-record handoff-record-$(HANDOFF_RELEASE) handoff-tables-$(HANDOFF_RELEASE) handoff-fail-cases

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

# Cluster abstract and its kept-track check
handoff-abstract:
	@status=0; \
	for view in $(HANDOFF_CLUSTER_VIEWS); do \
	  $(MAKE) --no-print-directory handoff-abstract-$$view || status=1; \
	done; \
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

# Cluster timing model, each corner and mode in a session of its own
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
# They are taken only from a run that has written its report, because a
# run still in progress can be writing them.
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
	elif [ ! -f $$run/report.json ]; then \
	  note "$*: no sign-off parasitics, because the run in $$run has not ended (no report.json)"; \
	  corners=""; \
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
	$(MAKE) --no-print-directory handoff-pin-order || status=1; \
	exit $$status

# Cluster pins and outline against release 1.3's
# Release 1.4 must keep release 1.3's ports, pins, pin order and outline,
# so that the chip can take it in release 1.3's place. Its pin table and
# the pins of its abstract are compared, row by row below their titles,
# with release 1.3's committed table. That table holds no outline, so the
# abstract's outline is compared with release 1.3's, which is given here.
HANDOFF_PIN_VIEW = embc_cluster_1.4
HANDOFF_PIN_REFERENCE ?= doc/generated/embc_cluster_1.3_pins.csv
HANDOFF_PIN_OUTLINE ?= 468.072 x 212.490
HANDOFF_PIN_TABLE ?= $(HANDOFF)/$(HANDOFF_PIN_VIEW)/$(HANDOFF_PIN_VIEW)_pins.csv
HANDOFF_PIN_ABSTRACT ?= $(HANDOFF)/$(HANDOFF_PIN_VIEW)/$(HANDOFF_PIN_VIEW).lef
HANDOFF_PIN_REPORT ?= $(HANDOFF_REPORTS)/pins_1.3_1.4.txt
handoff-pin-order:
	@$(HANDOFF_SHELL) \
	view=$(HANDOFF_PIN_VIEW); reference=$(HANDOFF_PIN_REFERENCE); report=$(HANDOFF_PIN_REPORT); \
	abstract=$(HANDOFF_WORK)/$${view}_abstract_pins.csv; log=$(HANDOFF_WORK)/$${view}_abstract_pins.log; \
	rm -f $$abstract; \
	tclsh flow/handoff/pin_table.tcl $(HANDOFF_PIN_ABSTRACT) $$abstract $$view > $$log 2>&1 \
	  || note "$$view: the pins of $(HANDOFF_PIN_ABSTRACT) could not be listed, see $$log"; \
	outline=$$(sed -n 's/^pin_table: .* outline \(.*\) um$$/\1/p' $$log); \
	{ echo "Pins of release 1.4 ($$view) against release 1.3's table $$reference"; \
	  if [ "$$outline" = "$(HANDOFF_PIN_OUTLINE)" ]; then echo "outline: abstract $$outline um, equal to release 1.3's"; \
	  else echo "outline: abstract $${outline:-unread} um, differs from release 1.3's $(HANDOFF_PIN_OUTLINE) um"; fi; \
	  for table in $(HANDOFF_PIN_TABLE) $$abstract; do \
	    name="$$(basename $$table) ($$(sed -n '1s/.* from the \(.*\)$$/\1/p' $$table 2>/dev/null))"; \
	    if [ ! -f $$reference ] || [ ! -f $$table ]; then echo "pins: $$name missing, or no $$reference"; continue; fi; \
	    rows=$$(diff <(grep -v '^#' $$reference) <(grep -v '^#' $$table) | grep -c '^[<>]'); \
	    if [ "$$rows" = 0 ]; then echo "pins: $$name equal to release 1.3's, $$(grep -c ',[0-9]*$$' $$table) pins"; \
	    else echo "pins: $$name differs from release 1.3's in $$rows lines"; fi; \
	  done; \
	  for table in $(HANDOFF_PIN_TABLE) $$abstract; do \
	    [ -f $$reference ] && [ -f $$table ] || continue; \
	    diff <(grep -v '^#' $$reference) <(grep -v '^#' $$table) > /dev/null && continue; \
	    echo; echo "$$reference (<) against $$table (>)"; \
	    diff <(grep -v '^#' $$reference) <(grep -v '^#' $$table) | head -40; \
	  done; } > $$report; \
	grep -E '^(outline|pins):' $$report | sed 's/^/handoff: /'; \
	sed -n '/^$$/,$${/./s/^/handoff:   /p}' $$report; \
	while read -r line; do \
	  note "$$view: $$line, see $$report"; \
	done < <(grep -E '^(outline: .*differs|pins: .*(differs|missing))' $$report); \
	exit $$status

# Manufacturability rules of each view, and the release's excerpt
# The cluster is read with bank 1.2's abstract.
handoff_rules_lefs = $(patsubst $(BUILD)/embc_bank/views/%,$(HANDOFF_BANK_VIEWS)/%,$(CHECKS_LEFS_$(call handoff_design,$(1))))
handoff-rules:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  LEVEL=$(call handoff_design,$(view)) DEF=$(call handoff_final,$(view)).def \
	    LEFS="$(call handoff_rules_lefs,$(view))" $(CHECKS_RULES_$(call handoff_design,$(view))) \
	    $(call checks_openroad,checks/rules.tcl) 2>&1 | grep -v '^\[INFO' > $(HANDOFF)/$(view)/$(view)_rules.txt; \
	  record $(view) $(view)_rules.txt "checks/rules.tcl on $(call handoff_final,$(view)).def";) \
	tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_REPORTS)/rules_$(HANDOFF_RELEASE).txt \
	  $(foreach view,$(HANDOFF_VIEWS),$(view)=$(HANDOFF)/$(view)/$(view)_rules.txt) \
	  || note "the rules report of release $(HANDOFF_RELEASE) has a failed or missing rule, see $(HANDOFF_REPORTS)/rules_$(HANDOFF_RELEASE).txt"; \
	exit $$status

# Scan chains of each view, the bank's first for the cluster's list
HANDOFF_SCAN_LIBS_embc_bank = $(CHECKS_LIBS_slow)
HANDOFF_SCAN_LIBS_embc_cluster = $(CHECKS_LIBS_slow) $(HANDOFF_BANK_VIEWS)/embc_bank_slow.lib
HANDOFF_SCAN_BLOCKS_embc_cluster = embc_bank $(HANDOFF)/embc_bank_1.2/embc_bank_1.2_scan_chains.csv
handoff-scan:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  LEVEL=$(call handoff_design,$(view)) NAME=$(view) NETLIST=$(call handoff_final,$(view)).v \
	    LIBS="$(HANDOFF_SCAN_LIBS_$(call handoff_design,$(view)))" \
	    BLOCK_CHAINS="$(HANDOFF_SCAN_BLOCKS_$(call handoff_design,$(view)))" CSV=$(HANDOFF)/$(view)/$(view)_scan_chains.csv \
	    $(CHECKS_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/scan_chains.tcl \
	    > $(HANDOFF_WORK)/$(view)_scan_chains.log 2>&1 \
	    && record $(view) $(view)_scan_chains.csv "written from $(call handoff_final,$(view)).v" \
	    || note "$(view): the scan chains could not be listed, see $(HANDOFF_WORK)/$(view)_scan_chains.log"; \
	  grep -E '^(scan_chains|  fault)' $(HANDOFF_WORK)/$(view)_scan_chains.log;) \
	exit $$status

# Spare cells of each view, with the clock leaves near them
# Each level's islands are checked against the plan of its own spare stage.
HANDOFF_CLOCKS_embc_bank = clk
HANDOFF_CLOCKS_embc_cluster = core_clk fab_clk
handoff-spares:
	@$(HANDOFF_SHELL) \
	$(foreach view,$(HANDOFF_VIEWS),\
	  VIEW=$(view) ODB=$(call handoff_odb,$(view)) CLOCK_PORTS="$(HANDOFF_CLOCKS_$(call handoff_design,$(view)))" \
	    ISLANDS=$(call handoff_islands,$(view)) \
	    CSV=$(HANDOFF)/$(view)/$(view)_spares.csv LEAVES=$(HANDOFF)/$(view)/$(view)_spare_leaves.csv \
	    $(call handoff_pnr,flow/handoff/spare_table.tcl) > $(HANDOFF_WORK)/$(view)_spares.log 2>&1 \
	    && record $(view) $(view)_spares.csv "written from $(call handoff_odb,$(view))" \
	    && record $(view) $(view)_spare_leaves.csv "written from $(call handoff_odb,$(view))" \
	    || note "$(view): no spare table, see $(HANDOFF_WORK)/$(view)_spares.log"; \
	  grep -E '^spare_table' $(HANDOFF_WORK)/$(view)_spares.log;) \
	exit $$status

# Tables of each view's release, as committed under doc/generated
HANDOFF_TABLE_RELEASES = 1.2 $(HANDOFF_RELEASE)
HANDOFF_TABLES_1.2 = $(foreach table,scan_chains spares spare_leaves,embc_bank_1.2/embc_bank_1.2_$(table).csv)
HANDOFF_TABLES_1.4 = $(foreach table,pins scan_chains spares spare_leaves,embc_cluster_1.4/embc_cluster_1.4_$(table).csv)
HANDOFF_COMMITTED ?= doc/generated
HANDOFF_COMMITTED_REPORT ?= $(HANDOFF_REPORTS)/committed_tables.txt

# Committed tables against those just written
# A release's own tables are committed once its views are final, and a
# later release must leave them byte-equal, so any difference or missing
# table is a miss.
handoff-committed:
	@$(HANDOFF_SHELL) \
	report=$(HANDOFF_COMMITTED_REPORT); \
	{ echo "Tables in $(HANDOFF_COMMITTED) against those of the hand-off"; \
	  for entry in $(foreach release,$(HANDOFF_TABLE_RELEASES),$(addprefix $(release):,$(HANDOFF_TABLES_$(release)))); do \
	    release=$${entry%%:*}; table=$${entry#*:}; name=$$(basename $$table); \
	    committed=$(HANDOFF_COMMITTED)/$$name; written=$(HANDOFF)/$$table; \
	    if [ ! -f $$written ]; then echo "$$name: missing, release $$release wrote no $$table"; \
	    elif [ ! -f $$committed ]; then echo "$$name: missing, release $$release has no $$committed"; \
	    elif cmp -s $$committed $$written; then echo "$$name: equal, release $$release"; \
	    else echo "$$name: differs, release $$release, in $$(diff $$committed $$written | grep -c '^[<>]') lines"; fi; \
	  done; \
	  for entry in $(foreach release,$(HANDOFF_TABLE_RELEASES),$(HANDOFF_TABLES_$(release))); do \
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

# Copy the excerpts into runs/ and release 1.4's tables into doc/generated/
# Bank 1.2's tables stay as release 1.2 committed them.
handoff-record: handoff-record-$(HANDOFF_RELEASE)
handoff-tables-$(HANDOFF_RELEASE):
	mkdir -p doc/generated
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_TABLES_$(HANDOFF_RELEASE))) doc/generated/
handoff-record-$(HANDOFF_RELEASE): handoff-tables-$(HANDOFF_RELEASE)
	cp $(HANDOFF_REPORTS)/timing_model_$(HANDOFF_RELEASE)_excerpt.txt runs/handoff_$(HANDOFF_RELEASE)_timing_model.txt
	cp $(HANDOFF_REPORTS)/rules_$(HANDOFF_RELEASE).txt runs/handoff_$(HANDOFF_RELEASE)_rules.txt
	cp $(HANDOFF_PIN_REPORT) runs/handoff_$(HANDOFF_RELEASE)_pins.txt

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
	  grep -m3 -E 'blocked:|open:|fault:|FAIL|timed|differs|ended' $(HANDOFF_CASES)/$(1).log; echo "case $(1): failed as expected"; \
	else \
	  tail -3 $(HANDOFF_CASES)/$(1).log; echo "case $(1): failed, but not as expected"; exit 1; \
	fi
endef
HANDOFF_CASE_VIEW = $(HANDOFF)/embc_cluster_1.4
HANDOFF_CASE_LEF = LEVEL=embc_cluster TECH_LEF=$(HANDOFF_TECH_LEF) DEF=$(call handoff_final,embc_cluster_1.4).def
HANDOFF_CASE_MODEL_WORK = $(call handoff_model_work,embc_cluster_1.4)
HANDOFF_CASE_PINS = $(MAKE) --no-print-directory handoff-pin-order HANDOFF_WORK=$(HANDOFF_CASES)/work HANDOFF_NOTES=$(HANDOFF_CASES)/NOTES
handoff-fail-cases:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/views/embc_bank_1.2 $(HANDOFF_CASES)/views/work $(HANDOFF_CASES)/work
	@tclsh tests/cases/handoff/lef_cases.tcl $(HANDOFF_CASE_VIEW)/embc_cluster_1.4.lef $(HANDOFF_CASES)
	$(call handoff_expect,kept_blocked,kept tracks blocked: 1 of,\
	  $(HANDOFF_CASE_LEF) LEF=$(HANDOFF_CASES)/kept_blocked.lef $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl))
	$(call handoff_expect,kept_pin,blocked: track 80 .* pin lkp_valid,\
	  $(HANDOFF_CASE_LEF) LEF=$(HANDOFF_CASES)/kept_pin.lef $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl))
	$(call handoff_expect,track_open,other tracks left open: 3 of,\
	  $(HANDOFF_CASE_LEF) LEF=$(HANDOFF_CASES)/track_open.lef $(call checks_openroad,flow/handoff/lef_kept_tracks.tcl))
	@tclsh tests/cases/handoff/model_cases.tcl $(HANDOFF_CASE_VIEW)/embc_cluster_1.4_func_SS.lib $(HANDOFF_CASES)/model_slow_setup.lib
	@LEVEL=embc_cluster NETLIST=$(call handoff_final,embc_cluster_1.4).v WRAPPER=$(HANDOFF_CASES)/model_top.v \
	  MODEL=$(HANDOFF_CASES)/model_slow_setup.lib MODEL_SDC=$(HANDOFF_CASE_MODEL_WORK)/func_SS.sdc \
	  PORTS=$(HANDOFF_CASES)/model_func_SS.tsv $(call handoff_pnr,flow/handoff/model_ports.tcl) > $(HANDOFF_CASES)/model_ports.log 2>&1
	$(call handoff_expect,model_slow_setup,lkp_valid setup differs by,\
	  tclsh flow/handoff/model_compare.tcl $(HANDOFF_CASES)/model_compare.txt $(HANDOFF_CASES)/model_excerpt.txt \
	    $(HANDOFF_CASE_MODEL_WORK)/design_func_SS.tsv $(HANDOFF_CASES)/model_func_SS.tsv)
	@mkdir -p $(HANDOFF_CASES)/run/timing/func/SS $(HANDOFF_CASES)/run/timing/func/FF $(HANDOFF_CASES)/run/parasitics
	@echo '*SPEF "ieee 1481-1999"' > $(HANDOFF_CASES)/run/parasitics/SS.spef
	@cp -r $(HANDOFF_CASES)/run $(HANDOFF_CASES)/unfinished
	@echo '{"verdict": "PASS"}' > $(HANDOFF_CASES)/run/report.json
	@cat $(HANDOFF)/embc_bank_1.2/embc_bank_1.2.func.sdc > $(HANDOFF_CASES)/unmatched.sdc
	@echo 'set_input_delay 0 -clock clk [get_ports no_such_port]' >> $(HANDOFF_CASES)/unmatched.sdc
	$(call handoff_expect,sdc_unmatched,first: port .no_such_port. not found,\
	  $(MAKE) --no-print-directory handoff-sdc-embc_bank_1.2.func HANDOFF=$(HANDOFF_CASES)/views HANDOFF_SDC_FILES=$(HANDOFF_CASES)/unmatched.sdc)
	$(call handoff_expect,spef_missing,sign-off timed FF.* left no parasitics,\
	  $(MAKE) --no-print-directory handoff-spef-embc_bank_1.2 HANDOFF=$(HANDOFF_CASES)/views HANDOFF_SIGNOFF_embc_bank_1.2=$(HANDOFF_CASES)/run)
	$(call handoff_expect,spef_unfinished,has not ended (no report.json),\
	  $(MAKE) --no-print-directory handoff-spef-embc_bank_1.2 HANDOFF=$(HANDOFF_CASES)/views HANDOFF_SIGNOFF_embc_bank_1.2=$(HANDOFF_CASES)/unfinished)
	@sed '0,/\.SI([^)]*)/s//.SI()/' $(call handoff_final,embc_bank_1.2).v > $(HANDOFF_CASES)/embc_bank_cut.v
	$(call handoff_expect,chain_cut,scan_chains embc_bank: FAIL,\
	  LEVEL=embc_bank NETLIST=$(HANDOFF_CASES)/embc_bank_cut.v LIBS="$(HANDOFF_SCAN_LIBS_embc_bank)" \
	  CSV=$(HANDOFF_CASES)/embc_bank_scan_chains.csv \
	  $(CHECKS_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/scan_chains.tcl)
	$(call handoff_expect,spare_table_none,no spare cells,\
	  VIEW=embc_cluster_1.4 ODB=$(C14_RESULTS)/6_final.odb CLOCK_PORTS="$(HANDOFF_CLOCKS_embc_cluster)" \
	  CSV=$(HANDOFF_CASES)/spares.csv LEAVES=$(HANDOFF_CASES)/spare_leaves.csv $(call handoff_pnr,flow/handoff/spare_table.tcl))
	@mkdir -p $(HANDOFF_CASES)/committed && cp $(HANDOFF_COMMITTED)/*.csv $(HANDOFF_CASES)/committed/
	@sed -i '3s/,inv,/,buf,/' $(HANDOFF_CASES)/committed/embc_bank_1.2_spares.csv
	$(call handoff_expect,committed_changed,embc_bank_1.2_spares.csv: differs,\
	  $(MAKE) --no-print-directory handoff-committed HANDOFF_COMMITTED=$(HANDOFF_CASES)/committed \
	    HANDOFF_COMMITTED_REPORT=$(HANDOFF_CASES)/committed_tables.txt HANDOFF_NOTES=$(HANDOFF_CASES)/NOTES)
	@awk -F, -v OFS=, '$$1 == "lkp_data[1]" { $$6 = 1 } $$1 == "lkp_data[0]" { $$6 = 2 } { print }' \
	  $(HANDOFF_PIN_REFERENCE) > $(HANDOFF_CASES)/pins_swapped.csv
	$(call handoff_expect,pin_order_swapped,embc_cluster_1.4_pins.csv (routed DEF .*) differs from release 1.3.s in 4 lines,\
	  $(HANDOFF_CASE_PINS) HANDOFF_PIN_REFERENCE=$(HANDOFF_CASES)/pins_swapped.csv HANDOFF_PIN_REPORT=$(HANDOFF_CASES)/pins_swapped.txt)
	@awk '!moved && $$1 == "RECT" { $$2 += 0.064; $$4 += 0.064; moved = 1 } { print }' \
	  $(HANDOFF_CASE_VIEW)/embc_cluster_1.4.lef > $(HANDOFF_CASES)/pin_moved.lef
	$(call handoff_expect,abstract_pin_moved,abstract_pins.csv (abstract .*) differs from release 1.3.s in,\
	  $(HANDOFF_CASE_PINS) HANDOFF_PIN_ABSTRACT=$(HANDOFF_CASES)/pin_moved.lef HANDOFF_PIN_REPORT=$(HANDOFF_CASES)/pin_moved.txt)
	$(call handoff_expect,outline_changed,outline: abstract 468.072 x 212.490 um. differs,\
	  $(HANDOFF_CASE_PINS) HANDOFF_PIN_OUTLINE="468.072 x 214.650" HANDOFF_PIN_REPORT=$(HANDOFF_CASES)/outline.txt)
	@sed '/^rule padding:/,$$d' $(HANDOFF)/embc_bank_1.2/embc_bank_1.2_rules.txt > $(HANDOFF_CASES)/embc_bank_rules_cut.txt
	$(call handoff_expect,rules_cut,embc_bank_1.2: no verdict for padding,\
	  tclsh flow/handoff/rules_excerpt.tcl $(HANDOFF_CASES)/rules.txt embc_bank_1.2=$(HANDOFF_CASES)/embc_bank_rules_cut.txt)
	@mkdir -p $(HANDOFF_CASES)/manifest/embc_cluster_1.4 $(HANDOFF_CASES)/manifest/work $(HANDOFF_CASES)/partial $(HANDOFF_CASES)/start
	@echo 'GDS of release 1.4' > $(HANDOFF_CASES)/manifest/embc_cluster_1.4/embc_cluster_1.4.gds
	@echo 'embc_cluster_1.4.gds build/embc_cluster_14/final/embc_cluster.gds' > $(HANDOFF_CASES)/manifest/work/embc_cluster_1.4.sources
	@digest=$$(sha256sum < $(HANDOFF_CASES)/manifest/embc_cluster_1.4/embc_cluster_1.4.gds | cut -d' ' -f1); \
	echo "{\"verdict\": \"PARTIAL\", \"inputs\": {\"build/embc_cluster_14/final/embc_cluster.gds\": \"$$digest\"}}" \
	  > $(HANDOFF_CASES)/partial/report.json; \
	echo "{\"verdict\": \"PASS\", \"inputs\": {\"build/embc_cluster/final/embc_cluster.gds\": \"$$digest\"}}" \
	  > $(HANDOFF_CASES)/start/report.json
	$(call handoff_expect,run_partial,ended in PARTIAL,\
	  python3 flow/handoff/manifest.py $(HANDOFF_CASES)/manifest --level embc_cluster_1.4=$(HANDOFF_CASES)/partial)
	$(call handoff_expect,run_other_gds,records no GDS at build/embc_cluster_14/final/embc_cluster.gds,\
	  python3 flow/handoff/manifest.py $(HANDOFF_CASES)/manifest --level embc_cluster_1.4=$(HANDOFF_CASES)/start)
	@echo "handoff-fail-cases: every hand-off check failed on its bad input"
