# Release 1.3 of the cluster: WINDOW_DONE in metal alone, on release 1.2's spares

# Each step decides by the content of its inputs, as the flow's stages do
# (flow/flow.mk).
METAL_BUILD = $(BUILD)/embc_cluster_metal
METAL_SOURCES = $(METAL_BUILD)/sources
METAL_PATCHES = $(ECO_PATCHES) eco/window_done_rtl.patch $(wildcard eco/window_done_tb.patch)

.PHONY: metal-sources metal-synth

# Patched sources
# Release 1.0's RTL, testbench and model with ECO 1's patches and then
# release 1.3's, in that order, on a copy.
METAL_SOURCE_INPUTS = $(METAL_PATCHES) tree:rtl tree:tb tree:model program:patch
metal-sources: $(METAL_SOURCES)/applied
$(METAL_SOURCES)/applied: $(METAL_PATCHES) content-check
	@if $(call content_stale,$@,$(METAL_SOURCE_INPUTS)); then \
	  rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES) && cp -r rtl tb model $(METAL_SOURCES)/ && \
	  for patch in $(METAL_PATCHES); do \
	    echo "metal-sources: applying $$patch"; \
	    patch -p1 -d $(METAL_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  ls $(METAL_PATCHES) > $@ && $(call content_record,$@,$(METAL_SOURCE_INPUTS)); \
	fi

# Patched cluster RTL: the changed files from the copy, the rest as released
METAL_CLUSTER_RTL = $(foreach file,$(CLUSTER_RTL),$(if $(filter $(file),$(ECO_CHANGED_RTL)),$(METAL_SOURCES)/$(file),$(file)))

# Resynthesis of release 1.3's RTL with the release's script
# It is the reference of the sign-off equivalence check, not a layout input.
METAL_SYNTH_INPUTS = $(METAL_SOURCES)/applied $(CLUSTER_RTL) $(embc_cluster_constraints) tools/synth.tcl $(BANK_SLOW_VIEW) \
  $(PLATFORM_CONTENT) program:$(SYNTH_EXE)
metal-synth: $(METAL_BUILD)/synth/synth.v
$(METAL_BUILD)/synth/synth.v: $(METAL_SOURCES)/applied $(BANK_SLOW_VIEW) content-check
	@if $(call content_stale,$@,$(METAL_SYNTH_INPUTS),$(SYNTH_SETTINGS)); then \
	  mkdir -p $(dir $@) && \
	  $(call synthesize,embc_cluster,$(METAL_CLUSTER_RTL),constraints/embc_cluster.sdc,$(CLUSTER_MEMORY_LIBS) $(BANK_SLOW_VIEW)) && \
	  $(call content_record,$@,$(METAL_SYNTH_INPUTS),$(SYNTH_SETTINGS)); \
	fi

# Metal-only change on release 1.2's routed cluster
# Each step saves its own files under the release's build folder, and the
# final report and GDS merge of the flow's stage scripts finish it as they
# finish release 1.2.
METAL_RESULTS = $(METAL_BUILD)/results/asap7/embc_cluster/base
METAL_LOGS = $(METAL_BUILD)/logs/asap7/embc_cluster/base
METAL_WORK = $(METAL_BUILD)/change
METAL_FINAL = $(METAL_BUILD)/final
METAL_START_DEF ?= $(SPARES_CLUSTER_FINAL)/embc_cluster.def
METAL_SUM = metal/release-1.2_embc_cluster.sha256
METAL_SPARE_TABLE = doc/generated/embc_cluster_1.2_spares.csv
METAL_SPARE_LEAVES = doc/generated/embc_cluster_1.2_spare_leaves.csv
metal_env = EMBC_FLOW=$(EMBC_ROOT)/flow LEFS="$(SPARES_CLUSTER_LEFS)"

.PHONY: metal-start-check metal-start-changed metal-change metal-route metal-final metal-used-check

# Check that the start is release 1.2's final cluster
metal-start-check:
	@expected=$$(cut -d ' ' -f 1 $(METAL_SUM)); actual=$$(sha256sum $(METAL_START_DEF) | cut -d ' ' -f 1); \
	if [ -n "$$actual" ] && [ "$$actual" = "$$expected" ]; then \
	  echo "metal-start: PASS $(METAL_START_DEF) is release 1.2's final cluster DEF"; \
	else \
	  echo "metal-start: FAIL $(METAL_START_DEF) has SHA-256 $${actual:-none}, release 1.2's is $$expected"; exit 1; \
	fi

# A start with one cell moved by a site must fail the check
metal-start-changed: spares-cluster
	@mkdir -p $(METAL_BUILD)/start_changed
	@awk '!moved && / PLACED \( / { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; moved = 1; break } } { print }' \
	  $(METAL_START_DEF) > $(METAL_BUILD)/start_changed/embc_cluster.def
	@if $(MAKE) --no-print-directory metal-start-check METAL_START_DEF=$(METAL_BUILD)/start_changed/embc_cluster.def \
	     > $(METAL_BUILD)/start_changed/check.log 2>&1; then \
	  echo "metal-start-changed: FAIL a changed start DEF passed the check"; exit 1; \
	elif grep -q "^metal-start: FAIL" $(METAL_BUILD)/start_changed/check.log; then \
	  echo "metal-start-changed: PASS the changed start DEF failed the check"; \
	else \
	  echo "metal-start-changed: FAIL the check did not run, see $(METAL_BUILD)/start_changed/check.log"; exit 1; \
	fi

# Spares wired into the logic, and the lists of nets to route
# The start is checked at every call, whatever the records say.
METAL_CHANGE_OUTPUTS = $(addprefix $(METAL_WORK)/,changed.def route_nets.txt used_spares.txt)
METAL_CHANGE_INPUTS = $(METAL_START_DEF) $(METAL_SUM) $(METAL_SPARE_TABLE) $(METAL_SPARE_LEAVES) \
  flow/embc_cluster_metal/change.tcl $(SPARES_CLUSTER_LEFS) program:$(PNR_EXE)
metal-change: $(METAL_WORK)/changed.def
$(METAL_WORK)/changed.def: spares-cluster content-check
	@$(MAKE) --no-print-directory metal-start-check
	@if $(call content_stale,$(METAL_CHANGE_OUTPUTS),$(METAL_CHANGE_INPUTS)); then \
	  mkdir -p $(METAL_WORK) $(METAL_LOGS) && \
	  START_DEF=$(METAL_START_DEF) SPARE_TABLE=$(METAL_SPARE_TABLE) SPARE_LEAVES=$(METAL_SPARE_LEAVES) OUTPUT_DEF=$@ \
	    ROUTE_LIST=$(METAL_WORK)/route_nets.txt USED_LIST=$(METAL_WORK)/used_spares.txt $(metal_env) \
	    $(call pnr_script,flow/embc_cluster_metal/change.tcl) 2>&1 | tee $(METAL_LOGS)/metal_1_change.log && \
	  $(call content_record,$(METAL_CHANGE_OUTPUTS),$(METAL_CHANGE_INPUTS)); \
	fi

# The used spares are the committed list
metal-used-check: $(METAL_WORK)/changed.def
	@if diff -u metal/used_spares.txt $(METAL_WORK)/used_spares.txt; then \
	  echo "metal-used: PASS the stage used the $$(wc -l < metal/used_spares.txt) spares of metal/used_spares.txt"; \
	else \
	  echo "metal-used: FAIL the stage used other spares than metal/used_spares.txt"; exit 1; \
	fi

# Route of the changed nets alone, splice, and the database of the result
# Release 1.2's constraints are release 1.3's, so its routed stage's files
# serve as they are.
METAL_ROUTE_OUTPUTS = $(METAL_WORK)/routed.def $(METAL_WORK)/spliced.def $(METAL_WORK)/changed_nets.csv \
  $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/5_route.sdc $(METAL_RESULTS)/6_1_fill.sdc
METAL_ROUTE_INPUTS = $(METAL_CHANGE_OUTPUTS) flow/embc_cluster_metal/route.tcl flow/embc_cluster_metal/splice.py \
  flow/embc_cluster_metal/assemble.tcl $(SPARES_CLUSTER_RESULTS)/5_route.sdc $(SPARES_CLUSTER_RESULTS)/6_1_fill.sdc \
  $(SPARES_CLUSTER_LEFS) program:$(PNR_EXE) program:python3
metal-route: $(METAL_RESULTS)/6_1_fill.odb
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_WORK)/changed.def content-check
	@if $(call content_stale,$(METAL_ROUTE_OUTPUTS),$(METAL_ROUTE_INPUTS)); then \
	  mkdir -p $(METAL_RESULTS) && \
	  INPUT_DEF=$< ROUTE_LIST=$(METAL_WORK)/route_nets.txt DRC_REPORT=$(METAL_WORK)/route_drc.rpt \
	    OUTPUT_DEF=$(METAL_WORK)/routed.def $(metal_env) \
	    $(call pnr_script,flow/embc_cluster_metal/route.tcl) 2>&1 | tee $(METAL_LOGS)/metal_2_route.log && \
	  python3 flow/embc_cluster_metal/splice.py --changed $< --routed $(METAL_WORK)/routed.def \
	    --nets $(METAL_WORK)/route_nets.txt --output $(METAL_WORK)/spliced.def --report $(METAL_WORK)/changed_nets.csv \
	    2>&1 | tee $(METAL_LOGS)/metal_3_splice.log && \
	  INPUT_DEF=$(METAL_WORK)/spliced.def DRC_REPORT=$(METAL_WORK)/spliced_drc.rpt OUTPUT_ODB=$@ $(metal_env) \
	    $(call pnr_script,flow/embc_cluster_metal/assemble.tcl) 2>&1 | tee $(METAL_LOGS)/metal_4_assemble.log && \
	  cp $(SPARES_CLUSTER_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc && \
	  cp $(SPARES_CLUSTER_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	  $(call content_record,$(METAL_ROUTE_OUTPUTS),$(METAL_ROUTE_INPUTS)); \
	fi

# Final report, GDS with bank 1.2 merged, DEF, netlist and picture
metal_orfs = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/embc_cluster/config.mk WORK_HOME=$(METAL_BUILD) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(late_stages) $(SPARES_BANK_VIEW_SETTINGS)
METAL_FINAL_OUTPUTS = $(addprefix $(METAL_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds) \
  $(addprefix $(METAL_FINAL)/embc_cluster.,def gds v sdc png)
METAL_FINAL_INPUTS = $(METAL_ROUTE_OUTPUTS) flow/embc_cluster/config.mk $(embc_cluster_final_hooks) \
  $(SPARES_BANK_FINAL)/embc_bank.gds $(SPARES_BANK_VIEWS) flow/embc_cluster/write_def.tcl flow/common/save_image.tcl \
  $(SPARES_CLUSTER_LEFS) $(FLOW_CONTENT) program:klayout program:$(PICTURE_EXE)
metal-final: $(METAL_FINAL)/embc_cluster.def
$(METAL_FINAL)/embc_cluster.def: $(METAL_RESULTS)/6_1_fill.odb spares-bank-views content-check
	@if $(call content_stale,$(METAL_FINAL_OUTPUTS),$(METAL_FINAL_INPUTS),$(late_stages) $(SPARES_BANK_VIEW_SETTINGS)); then \
	  $(metal_orfs) do-6_final.sdc do-6_report && \
	  $(metal_orfs) do-gds && \
	  mkdir -p $(METAL_FINAL) && \
	  $(foreach suffix,gds v sdc,cp -p $(METAL_RESULTS)/6_final.$(suffix) $(METAL_FINAL)/embc_cluster.$(suffix) &&) \
	  ODB=$(METAL_RESULTS)/6_final.odb DEF=$@ \
	    $(call pnr_script,flow/embc_cluster/write_def.tcl) 2>&1 | tee $(METAL_FINAL)/write_def.log && \
	  LEVEL=embc_cluster DEF=$@ LEFS="$(SPARES_CLUSTER_LEFS)" \
	    IMAGE=$(METAL_FINAL)/embc_cluster.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$(METAL_FINAL_OUTPUTS),$(METAL_FINAL_INPUTS),$(late_stages) $(SPARES_BANK_VIEW_SETTINGS)); \
	else \
	  echo "metal-final: kept, its inputs are unchanged"; \
	fi

# Pictures of release 1.3's routed cluster and of its change, for the run
# records
.PHONY: run-pictures-metal
run-pictures-metal: metal-final
	LEVEL=embc_cluster DEF=$(METAL_FINAL)/embc_cluster.def LEFS="$(SPARES_CLUSTER_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_cluster_1.3_routed.png $(call picture,flow/common/save_image.tcl)
	DEF=$(METAL_FINAL)/embc_cluster.def LEFS="$(SPARES_CLUSTER_LEFS)" ROUTE_LIST=$(METAL_WORK)/route_nets.txt \
	  USED_LIST=metal/used_spares.txt IMAGE_RESOLUTION=0.08 \
	  IMAGE=runs/images/embc_cluster_1.3_change.png $(call picture,flow/embc_cluster_metal/change_image.tcl)
