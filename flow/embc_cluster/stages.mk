# Cluster stages after placement

.PHONY: cluster-cts cluster-grt cluster-route cluster-final cluster-views

CLUSTER_RESULTS = $(call results,embc_cluster)
CLUSTER_FINAL = $(BUILD)/embc_cluster/final
CLUSTER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(BUILD)/embc_bank/views/embc_bank.lef

# Cluster clock tree
# The tree allows for the partitions' insertion delay, so it is rebuilt
# whenever their timing views change.
embc_cluster_cts_hooks = flow/embc_cluster/config.mk flow/embc_cluster/pre_cts.tcl flow/common/post_cts.tcl \
  flow/common/padding.tcl constraints/embc_cluster.sdc $(BUILD)/embc_bank/views/embc_bank_slow.lib $(BUILD)/embc_bank/views/embc_bank_fast.lib
cluster-cts: cluster-place
	$(call orfs_stages,embc_cluster,cts,$(late_stages) cts)

# Cluster routing
embc_cluster_grt_hooks = flow/embc_cluster/pre_global_route.tcl flow/common/padding.tcl
cluster-grt: cluster-cts
	$(call orfs_stages,embc_cluster,grt,$(late_stages) grt)
cluster-route: cluster-grt
	$(call orfs_stages,embc_cluster,route,$(late_stages) route)

# Cluster final database, GDS with the partitions merged, DEF and picture
# The stage scripts take the kept M7 tracks' blockages out of their DEF, so
# the final DEF is written again from the final database, which keeps them.
# A changed partition GDS redoes the merge.
embc_cluster_final_hooks = flow/embc_cluster/final_report.tcl
embc_cluster_gds_inputs = $(BUILD)/embc_bank/final/embc_bank.gds
CLUSTER_DEF_INPUTS = $(CLUSTER_RESULTS)/6_final.odb flow/embc_cluster/write_def.tcl program:$(PNR_EXE)
CLUSTER_PICTURE_INPUTS = $(CLUSTER_FINAL)/embc_cluster.def $(CLUSTER_LEFS) flow/common/save_image.tcl program:$(PICTURE_EXE)
cluster-final: cluster-route
	$(call final_stages,embc_cluster)
	@$(foreach suffix,gds v sdc,$(call final_copy,embc_cluster,$(suffix)) &&) true
	@if $(call content_stale,$(CLUSTER_FINAL)/embc_cluster.def,$(CLUSTER_DEF_INPUTS)); then \
	  ODB=$(CLUSTER_RESULTS)/6_final.odb DEF=$(CLUSTER_FINAL)/embc_cluster.def \
	    $(call pnr_script,flow/embc_cluster/write_def.tcl) 2>&1 | tee $(CLUSTER_FINAL)/write_def.log && \
	  $(call content_record,$(CLUSTER_FINAL)/embc_cluster.def,$(CLUSTER_DEF_INPUTS)); \
	fi
	@if $(call content_stale,$(CLUSTER_FINAL)/embc_cluster.png,$(CLUSTER_PICTURE_INPUTS)); then \
	  LEVEL=embc_cluster DEF=$(CLUSTER_FINAL)/embc_cluster.def LEFS="$(CLUSTER_LEFS)" \
	    IMAGE=$(CLUSTER_FINAL)/embc_cluster.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$(CLUSTER_FINAL)/embc_cluster.png,$(CLUSTER_PICTURE_INPUTS)); \
	fi

# Cluster views, one session a corner
# Each corner reads the partition's view of that corner, and the constraints
# without their driving cells. The abstract closes every layer that the
# cluster uses but the kept M7 tracks, which stay open for the chip's routes.
CLUSTER_VIEWS_DIR = $(BUILD)/embc_cluster/views
CLUSTER_VIEW_FILES = $(foreach corner,slow typical fast,$(CLUSTER_VIEWS_DIR)/embc_cluster_$(corner).lib \
  $(CLUSTER_VIEWS_DIR)/embc_cluster_$(corner)_views.sdc) $(CLUSTER_VIEWS_DIR)/embc_cluster.lef
CLUSTER_VIEW_INPUTS = $(CLUSTER_RESULTS)/6_final.odb $(embc_cluster_constraints) flow/common/write_views.tcl \
  flow/embc_cluster/open_kept_tracks.tcl $(foreach corner,slow typical fast,$(BUILD)/embc_bank/views/embc_bank_$(corner).lib) \
  $(PLATFORM_CONTENT) program:$(PNR_EXE)
cluster_view = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_cluster CORNER_NAME=$(1) ODB=$(CLUSTER_RESULTS)/6_final.odb \
  SDC=constraints/embc_cluster.sdc VIEWS=$(CLUSTER_VIEWS_DIR)/ PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) \
  MEMORY_LIBS="$(CLUSTER_MEMORY_LIBS) $(BUILD)/embc_bank/views/embc_bank_$(1).lib" \
  $(call pnr_script,flow/common/write_views.tcl) 2>&1 | tee $(CLUSTER_VIEWS_DIR)/views_$(1).log
cluster-views: cluster-final
	@if $(call content_stale,$(CLUSTER_VIEW_FILES),$(CLUSTER_VIEW_INPUTS)); then \
	  mkdir -p $(CLUSTER_VIEWS_DIR) && \
	  $(call cluster_view,slow) && \
	  $(call cluster_view,typical) && \
	  $(call cluster_view,fast) && \
	  ODB=$(CLUSTER_RESULTS)/6_final.odb LEF=$(CLUSTER_VIEWS_DIR)/embc_cluster.lef \
	    $(call pnr_script,flow/embc_cluster/open_kept_tracks.tcl) 2>&1 | tee $(CLUSTER_VIEWS_DIR)/open_kept_tracks.log && \
	  $(call content_record,$(CLUSTER_VIEW_FILES),$(CLUSTER_VIEW_INPUTS)); \
	fi
