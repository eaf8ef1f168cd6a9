# ECO 1 of the cluster: halving-done interrupt

# Each step decides by the content of its inputs, as the flow's stages do
# (flow/flow.mk), so the ECO is made again only when release 1.0's routed
# cluster, the patches or the ECO's own scripts change.
ECO_BUILD = $(BUILD)/embc_cluster_eco
ECO_SOURCES = $(ECO_BUILD)/sources
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)

.PHONY: eco-sources eco-synth

# Patched sources
# The released RTL, testbench and reference model are copied and the ECO's
# patches applied to the copy, so rtl/, tb/ and model/ stay as released.
ECO_SOURCE_INPUTS = $(ECO_PATCHES) tree:rtl tree:tb tree:model program:patch
eco-sources: $(ECO_SOURCES)/applied
$(ECO_SOURCES)/applied: $(ECO_PATCHES) content-check
	@if $(call content_stale,$@,$(ECO_SOURCE_INPUTS)); then \
	  rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb model $(ECO_SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: applying $$patch"; \
	    patch -p1 -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  ls $(ECO_PATCHES) > $@ && $(call content_record,$@,$(ECO_SOURCE_INPUTS)); \
	fi

# Patched cluster RTL: the changed files from the copy, the rest as released
ECO_CHANGED_RTL = rtl/top/embc_regs_core.v
ECO_CLUSTER_RTL = $(foreach file,$(CLUSTER_RTL),$(if $(filter $(file),$(ECO_CHANGED_RTL)),$(ECO_SOURCES)/$(file),$(file)))

# Resynthesis of the patched RTL with the release's script
# It is the reference of the sign-off equivalence check, not a layout input.
ECO_SYNTH_INPUTS = $(ECO_SOURCES)/applied $(CLUSTER_RTL) $(embc_cluster_constraints) tools/synth.tcl $(BANK_SLOW_VIEW) \
  $(PLATFORM_CONTENT) program:$(SYNTH_EXE)
eco-synth: $(ECO_BUILD)/synth/synth.v
$(ECO_BUILD)/synth/synth.v: $(ECO_SOURCES)/applied $(BANK_SLOW_VIEW) content-check
	@if $(call content_stale,$@,$(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS)); then \
	  mkdir -p $(dir $@) && \
	  $(call synthesize,embc_cluster,$(ECO_CLUSTER_RTL),constraints/embc_cluster.sdc,$(CLUSTER_MEMORY_LIBS) $(BANK_SLOW_VIEW)) && \
	  $(call content_record,$@,$(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS)); \
	fi

# Layout ECO on release 1.0's routed cluster
# Each step saves its database under the ECO's own results, and the final
# report and GDS merge of the flow's stage scripts finish it as they finish
# the cluster.
ECO_RESULTS = $(ECO_BUILD)/results/asap7/embc_cluster/base
ECO_LOGS = $(ECO_BUILD)/logs/asap7/embc_cluster/base
ECO_FINAL = $(ECO_BUILD)/final
ECO_START_DEF ?= $(CLUSTER_FINAL)/embc_cluster.def
cluster_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/embc_cluster/config.mk)
ECO_LAYERS = MIN_ROUTING_LAYER=$(call cluster_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call cluster_setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call cluster_setting,MIN_CLK_ROUTING_LAYER)
eco_env = EMBC_FLOW=$(EMBC_ROOT)/flow $(ECO_LAYERS)
eco_orfs = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/embc_cluster/config.mk WORK_HOME=$(ECO_BUILD) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(late_stages)

.PHONY: eco-start-check eco-start-changed eco-change eco-route eco-fill eco-final

# Check that the start is release 1.0's final cluster
# The checksum of its final DEF was committed with the release.
eco-start-check:
	@expected=$$(cut -d ' ' -f 1 eco/release-1.0.sha256); actual=$$(sha256sum $(ECO_START_DEF) | cut -d ' ' -f 1); \
	if [ -n "$$actual" ] && [ "$$actual" = "$$expected" ]; then \
	  echo "eco-start: PASS $(ECO_START_DEF) is release 1.0's final cluster DEF"; \
	else \
	  echo "eco-start: FAIL $(ECO_START_DEF) has SHA-256 $${actual:-none}, release 1.0's is $$expected"; exit 1; \
	fi

# A start with one cell moved by a site must fail the check
eco-start-changed:
	@mkdir -p $(ECO_BUILD)/start_changed
	@awk '!moved && / PLACED \( / { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; moved = 1; break } } { print }' \
	  $(CLUSTER_FINAL)/embc_cluster.def > $(ECO_BUILD)/start_changed/embc_cluster.def
	@if $(MAKE) --no-print-directory eco-start-check ECO_START_DEF=$(ECO_BUILD)/start_changed/embc_cluster.def \
	     > $(ECO_BUILD)/start_changed/check.log 2>&1; then \
	  echo "eco-start-changed: FAIL a changed start DEF passed the check"; exit 1; \
	elif grep -q "^eco-start: FAIL" $(ECO_BUILD)/start_changed/check.log; then \
	  echo "eco-start-changed: PASS the changed start DEF failed the check"; \
	else \
	  echo "eco-start-changed: FAIL the check did not run, see $(ECO_BUILD)/start_changed/check.log"; exit 1; \
	fi

# New cells, their connections and places, and the touched nets' global route
# The start is checked at every call, whatever the records say.
ECO_CHANGE_INPUTS = $(CLUSTER_RESULTS)/6_final.odb $(ECO_START_DEF) eco/release-1.0.sha256 flow/embc_cluster_eco/change.tcl \
  flow/common/padding.tcl flow/embc_cluster/pre_global_route.tcl program:$(PNR_EXE)
eco-change: $(ECO_RESULTS)/eco_1_change.odb
$(ECO_RESULTS)/eco_1_change.odb: cluster-final content-check
	@$(MAKE) --no-print-directory eco-start-check
	@if $(call content_stale,$@,$(ECO_CHANGE_INPUTS),$(ECO_LAYERS)); then \
	  mkdir -p $(dir $@) $(ECO_LOGS) && \
	  START_ODB=$(CLUSTER_RESULTS)/6_final.odb OUTPUT_ODB=$@ $(eco_env) \
	    $(call pnr_script,flow/embc_cluster_eco/change.tcl) 2>&1 | tee $(ECO_LOGS)/eco_1_change.log && \
	  $(call content_record,$@,$(ECO_CHANGE_INPUTS),$(ECO_LAYERS)); \
	fi

# Detailed route of the touched nets, then the clock trunk stage
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/eco_1_change.odb flow/embc_cluster_eco/route.tcl $(route_hooks) program:$(PNR_EXE)
eco-route: $(ECO_RESULTS)/eco_3_clock.odb
$(ECO_RESULTS)/eco_3_clock.odb: $(ECO_RESULTS)/eco_1_change.odb content-check
	@if $(call content_stale,$@ $(ECO_RESULTS)/eco_2_route.odb,$(ECO_ROUTE_INPUTS),$(ECO_LAYERS)); then \
	  INPUT_ODB=$< ROUTE_ODB=$(ECO_RESULTS)/eco_2_route.odb OUTPUT_ODB=$@ DRC_REPORT=$(ECO_BUILD)/route_drc.rpt $(eco_env) \
	    $(call pnr_script,flow/embc_cluster_eco/route.tcl) 2>&1 | tee $(ECO_LOGS)/eco_2_route.log && \
	  $(call content_record,$@ $(ECO_RESULTS)/eco_2_route.odb,$(ECO_ROUTE_INPUTS),$(ECO_LAYERS)); \
	fi

# Fillers in the sites left over
# The constraints are release 1.0's, so its routed stage's file is the ECO's.
ECO_FILL_OUTPUTS = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
ECO_FILL_INPUTS = $(ECO_RESULTS)/eco_3_clock.odb flow/embc_cluster_eco/fill.tcl flow/common/padding.tcl \
  $(CLUSTER_RESULTS)/5_route.sdc $(CLUSTER_RESULTS)/6_1_fill.sdc program:$(PNR_EXE)
eco-fill: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_3_clock.odb content-check
	@if $(call content_stale,$(ECO_FILL_OUTPUTS),$(ECO_FILL_INPUTS)); then \
	  INPUT_ODB=$< OUTPUT_ODB=$@ $(eco_env) \
	    $(call pnr_script,flow/embc_cluster_eco/fill.tcl) 2>&1 | tee $(ECO_LOGS)/eco_3_fill.log && \
	  cp $(CLUSTER_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  cp $(CLUSTER_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(call content_record,$(ECO_FILL_OUTPUTS),$(ECO_FILL_INPUTS)); \
	fi

# Final report, GDS with the partitions merged, DEF, netlist and picture
ECO_FINAL_OUTPUTS = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds) \
  $(addprefix $(ECO_FINAL)/embc_cluster.,def gds v sdc png)
ECO_FINAL_INPUTS = $(ECO_FILL_OUTPUTS) flow/embc_cluster/config.mk $(embc_cluster_final_hooks) $(embc_cluster_gds_inputs) \
  flow/embc_cluster/write_def.tcl flow/common/save_image.tcl $(CLUSTER_LEFS) $(FLOW_CONTENT) program:klayout program:$(PICTURE_EXE)
eco-final: $(ECO_FINAL)/embc_cluster.def
$(ECO_FINAL)/embc_cluster.def: $(ECO_RESULTS)/6_1_fill.odb content-check
	@if $(call content_stale,$(ECO_FINAL_OUTPUTS),$(ECO_FINAL_INPUTS),$(late_stages)); then \
	  $(eco_orfs) do-6_final.sdc do-6_report && \
	  $(eco_orfs) do-gds && \
	  mkdir -p $(ECO_FINAL) && \
	  cp -p $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/embc_cluster.gds && \
	  cp -p $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/embc_cluster.v && \
	  cp -p $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/embc_cluster.sdc && \
	  ODB=$(ECO_RESULTS)/6_final.odb DEF=$@ \
	    $(call pnr_script,flow/embc_cluster/write_def.tcl) 2>&1 | tee $(ECO_FINAL)/write_def.log && \
	  LEVEL=embc_cluster DEF=$@ LEFS="$(CLUSTER_LEFS)" \
	    IMAGE=$(ECO_FINAL)/embc_cluster.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$(ECO_FINAL_OUTPUTS),$(ECO_FINAL_INPUTS),$(late_stages)); \
	else \
	  echo "eco-final: kept, its inputs are unchanged"; \
	fi

# Picture of release 1.1's routed cluster for the run records
.PHONY: run-pictures-eco
run-pictures-eco: eco-final
	LEVEL=embc_cluster DEF=$(ECO_FINAL)/embc_cluster.def LEFS="$(CLUSTER_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_cluster_1.1_routed.png $(call picture,flow/common/save_image.tcl)
