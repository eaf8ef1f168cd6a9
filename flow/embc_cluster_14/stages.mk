# Release 1.4 of the cluster: a new layout of the patched RTL beside bank 1.2

# The flow's stages are release 1.0's cluster stages (flow/flow.mk) on
# release 1.4's netlist, with bank 1.2's views. Sites for the spare islands
# are kept free from the floorplan to the fill step (reserve_islands.tcl),
# and the routed layout then gets its islands by the spare stages of release
# 1.2 (flow/spares/stages.mk).
# Each step decides by the content of its inputs.
C14_BUILD = $(BUILD)/embc_cluster_14
C14_SOURCES = $(C14_BUILD)/sources
C14_RESULTS = $(call results,embc_cluster_14)
C14_FINAL = $(C14_BUILD)/final
C14_VIEWS_DIR = $(C14_BUILD)/views
C14_PATCHES = eco/rtl.patch eco/tb.patch eco/window_done_rtl.patch eco/window_done_tb.patch \
  eco/release_1.4_rtl.patch $(wildcard eco/release_1.4_tb.patch)
C14_CHANGED_RTL = rtl/top/embc_input_stage.v rtl/top/embc_output_stage.v rtl/top/embc_regs_ahb.v rtl/top/embc_regs_core.v
C14_BANK_VIEWS_DIR = $(BUILD)/embc_bank_spares/views
C14_BANK_VIEWS = $(foreach corner,slow typical fast,$(C14_BANK_VIEWS_DIR)/embc_bank_$(corner).lib) $(C14_BANK_VIEWS_DIR)/embc_bank.lef
C14_LEFS = $(filter-out $(BUILD)/embc_bank/views/embc_bank.lef,$(CLUSTER_LEFS)) $(C14_BANK_VIEWS_DIR)/embc_bank.lef

.PHONY: c14-sources c14-synth c14-floorplan c14-place c14-cts c14-grt c14-route c14-routed c14-final c14-views

# Patched sources
# Release 1.0's RTL, testbench and model with the patches of releases 1.1,
# 1.3 and 1.4, in that order, on a copy.
C14_SOURCE_INPUTS = $(C14_PATCHES) tree:rtl tree:tb tree:model program:patch
c14-sources: $(C14_SOURCES)/applied
$(C14_SOURCES)/applied: $(C14_PATCHES) content-check
	@if $(call content_stale,$@,$(C14_SOURCE_INPUTS)); then \
	  rm -rf $(C14_SOURCES) && mkdir -p $(C14_SOURCES) && cp -r rtl tb model $(C14_SOURCES)/ && \
	  for patch in $(C14_PATCHES); do \
	    echo "c14-sources: applying $$patch"; \
	    patch -p1 -d $(C14_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  ls $(C14_PATCHES) > $@ && $(call content_record,$@,$(C14_SOURCE_INPUTS)); \
	fi

# Patched cluster RTL: the changed files from the copy, the rest as released
C14_CLUSTER_RTL = $(foreach file,$(CLUSTER_RTL),$(if $(filter $(file),$(C14_CHANGED_RTL)),$(C14_SOURCES)/$(file),$(file)))

# Synthesis with the release's script and bank 1.2's slow view
# Its inputs are the patched RTL files, so a testbench change alone keeps it.
C14_SYNTH_INPUTS = $(C14_CLUSTER_RTL) $(embc_cluster_constraints) tools/synth.tcl \
  $(C14_BANK_VIEWS_DIR)/embc_bank_slow.lib $(PLATFORM_CONTENT) program:$(SYNTH_EXE)
c14-synth: $(C14_BUILD)/synth/synth.v
$(C14_BUILD)/synth/synth.v: $(C14_SOURCES)/applied spares-bank-views content-check
	@if $(call content_stale,$@,$(C14_SYNTH_INPUTS),$(SYNTH_SETTINGS)); then \
	  mkdir -p $(dir $@) && \
	  $(call synthesize,embc_cluster,$(C14_CLUSTER_RTL),constraints/embc_cluster.sdc,$(CLUSTER_MEMORY_LIBS) $(C14_BANK_VIEWS_DIR)/embc_bank_slow.lib) && \
	  $(call content_record,$@,$(C14_SYNTH_INPUTS),$(SYNTH_SETTINGS)); \
	fi

# Hand the netlist and constraints to the stage scripts
$(C14_RESULTS)/1_2_yosys.v: $(C14_BUILD)/synth/synth.v content-check
	@$(call content_copy,$<,$@)
$(C14_RESULTS)/1_2_yosys.sdc: constraints/embc_cluster.sdc content-check
	@$(call content_copy,$<,$@)

# Stage settings of the level: release 1.0's cluster hooks, bank 1.2's views
embc_cluster_14_hooks = embc_cluster
embc_cluster_14_constraints := $(embc_cluster_constraints)
embc_cluster_14_block_views = $(C14_BANK_VIEWS_DIR)/embc_bank.lef $(C14_BANK_VIEWS_DIR)/embc_bank_slow.lib
embc_cluster_14_cts_hooks = flow/embc_cluster_14/config.mk flow/embc_cluster/config.mk flow/embc_cluster/pre_cts.tcl \
  flow/common/post_cts.tcl flow/common/padding.tcl constraints/embc_cluster.sdc \
  $(C14_BANK_VIEWS_DIR)/embc_bank_slow.lib $(C14_BANK_VIEWS_DIR)/embc_bank_fast.lib
embc_cluster_14_grt_hooks = flow/embc_cluster/pre_global_route.tcl flow/common/padding.tcl
# Island sites kept free from the floorplan's grid to the fill step
embc_cluster_14_pdn_hooks = flow/embc_cluster_14/post_pdn.tcl flow/embc_cluster_14/reserve_islands.tcl flow/spares/plan_islands.py
embc_cluster_14_route_hooks = flow/embc_cluster_14/release_islands.tcl
embc_cluster_14_final_hooks = flow/embc_cluster/final_report.tcl

# Floorplan, placement, clock tree and routing
c14-floorplan: $(C14_RESULTS)/1_2_yosys.v $(C14_RESULTS)/1_2_yosys.sdc spares-bank-views
	$(call orfs_stages,embc_cluster_14,database floorplan pdn,floorplan)
c14-place: c14-floorplan
	$(call orfs_stages,embc_cluster_14,place,place)
c14-cts: c14-place
	$(call orfs_stages,embc_cluster_14,cts,$(late_stages) cts)
c14-grt: c14-cts
	$(call orfs_stages,embc_cluster_14,grt,$(late_stages) grt)
c14-route: c14-grt
	$(call orfs_stages,embc_cluster_14,route,$(late_stages) route)

# Routed database with its final report, the start of the spare islands
c14-routed: c14-route
	$(call orfs_stages,embc_cluster_14,final,$(late_stages) $(call final_files,embc_cluster_14))

# Spare islands, tie routes and fill, as in release 1.2
SPARES_BUILD_cluster14 = $(BUILD)/embc_cluster_14_spares
SPARES_RESULTS_cluster14 = $(SPARES_BUILD_cluster14)/results/asap7/embc_cluster_14/base
SPARES_START_cluster14 = $(C14_RESULTS)/6_final.def
SPARES_START_ODB_cluster14 = $(C14_RESULTS)/6_final.odb
SPARES_START_RESULTS_cluster14 = $(C14_RESULTS)
SPARES_SUM_cluster14 =
SPARES_MAKE_cluster14 = c14-routed
SPARES_LAYERS_cluster14 = $(SPARES_LAYERS_cluster)
SPARES_ROUTE_HOOK_cluster14 = $(SPARES_ROUTE_HOOK_cluster)
SPARES_KEEPOFF_cluster14 = $(SPARES_KEEPOFF_cluster)
SPARES_LEVEL_cluster14 = embc_cluster
$(eval $(call spares_islands_rule,cluster14))
$(eval $(call spares_route_rule,cluster14))
$(eval $(call spares_fill_rule,cluster14))

# Final report, GDS with bank 1.2 merged, DEF, netlist and picture
c14_orfs = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/embc_cluster_14/config.mk WORK_HOME=$(SPARES_BUILD_cluster14) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(late_stages)
C14_FINAL_OUTPUTS = $(addprefix $(SPARES_RESULTS_cluster14)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds) \
  $(addprefix $(C14_FINAL)/embc_cluster.,def gds v sdc png)
C14_FINAL_INPUTS = $(call spares_fill_outputs,cluster14) flow/embc_cluster_14/config.mk flow/embc_cluster/config.mk \
  $(embc_cluster_final_hooks) $(BUILD)/embc_bank_spares/final/embc_bank.gds $(C14_BANK_VIEWS) flow/embc_cluster/write_def.tcl \
  flow/common/save_image.tcl $(C14_LEFS) $(FLOW_CONTENT) program:klayout program:$(PICTURE_EXE)
c14-final: $(C14_FINAL)/embc_cluster.def
$(C14_FINAL)/embc_cluster.def: $(SPARES_RESULTS_cluster14)/6_1_fill.odb spares-bank-views content-check
	@if $(call content_stale,$(C14_FINAL_OUTPUTS),$(C14_FINAL_INPUTS),$(late_stages)); then \
	  $(c14_orfs) do-6_final.sdc do-6_report && \
	  $(c14_orfs) do-gds && \
	  mkdir -p $(C14_FINAL) && \
	  $(foreach suffix,gds v sdc,cp -p $(SPARES_RESULTS_cluster14)/6_final.$(suffix) $(C14_FINAL)/embc_cluster.$(suffix) &&) \
	  ODB=$(SPARES_RESULTS_cluster14)/6_final.odb DEF=$@ \
	    $(call pnr_script,flow/embc_cluster/write_def.tcl) 2>&1 | tee $(C14_FINAL)/write_def.log && \
	  LEVEL=embc_cluster DEF=$@ LEFS="$(C14_LEFS)" \
	    IMAGE=$(C14_FINAL)/embc_cluster.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$(C14_FINAL_OUTPUTS),$(C14_FINAL_INPUTS),$(late_stages)); \
	else \
	  echo "c14-final: kept, its inputs are unchanged"; \
	fi

# Cluster views, one session a corner
# Each corner reads bank 1.2's view of that corner, and the constraints
# without their driving cells. The abstract keeps the kept M7 tracks open.
C14_VIEW_FILES = $(foreach corner,slow typical fast,$(C14_VIEWS_DIR)/embc_cluster_$(corner).lib \
  $(C14_VIEWS_DIR)/embc_cluster_$(corner)_views.sdc) $(C14_VIEWS_DIR)/embc_cluster.lef
C14_VIEW_INPUTS = $(SPARES_RESULTS_cluster14)/6_final.odb $(embc_cluster_constraints) flow/common/write_views.tcl \
  flow/embc_cluster/open_kept_tracks.tcl $(C14_BANK_VIEWS) $(PLATFORM_CONTENT) program:$(PNR_EXE)
c14_view = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_cluster CORNER_NAME=$(1) ODB=$(SPARES_RESULTS_cluster14)/6_final.odb \
  SDC=constraints/embc_cluster.sdc VIEWS=$(C14_VIEWS_DIR)/ PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) \
  MEMORY_LIBS="$(CLUSTER_MEMORY_LIBS) $(C14_BANK_VIEWS_DIR)/embc_bank_$(1).lib" \
  $(call pnr_script,flow/common/write_views.tcl) 2>&1 | tee $(C14_VIEWS_DIR)/views_$(1).log
c14-views: c14-final
	@if $(call content_stale,$(C14_VIEW_FILES),$(C14_VIEW_INPUTS)); then \
	  mkdir -p $(C14_VIEWS_DIR) && \
	  $(call c14_view,slow) && \
	  $(call c14_view,typical) && \
	  $(call c14_view,fast) && \
	  ODB=$(SPARES_RESULTS_cluster14)/6_final.odb LEF=$(C14_VIEWS_DIR)/embc_cluster.lef \
	    $(call pnr_script,flow/embc_cluster/open_kept_tracks.tcl) 2>&1 | tee $(C14_VIEWS_DIR)/open_kept_tracks.log && \
	  $(call content_record,$(C14_VIEW_FILES),$(C14_VIEW_INPUTS)); \
	fi

# Pictures of release 1.4's routed cluster and of its islands alone, for the
# run records
.PHONY: run-pictures-c14
run-pictures-c14: c14-final
	LEVEL=embc_cluster DEF=$(C14_FINAL)/embc_cluster.def LEFS="$(C14_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_cluster_1.4_routed.png $(call picture,flow/common/save_image.tcl)
	DEF=$(C14_FINAL)/embc_cluster.def LEFS="$(C14_LEFS)" IMAGE_RESOLUTION=0.25 \
	  IMAGE=runs/images/embc_cluster_1.4_islands.png $(call picture,flow/spares/island_image.tcl)
