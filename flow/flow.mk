# Flow stages of both levels

include tools/tools.mk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

EMBC_ROOT := $(CURDIR)
BUILD := $(EMBC_ROOT)/build

BANK_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/bank/*.v))
CLUSTER_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v))
BANK_MEMORY_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_32x46.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
CLUSTER_MEMORY_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# Constraints of each level and the files they source
embc_bank_constraints := constraints/embc_bank.sdc $(shell sed -n 's/^source  *//p' constraints/embc_bank.sdc)
embc_cluster_constraints := constraints/embc_cluster.sdc $(shell sed -n 's/^source  *//p' constraints/embc_cluster.sdc)

# Cells the flow may not use
# The platform's list, and flops that have no scan twin.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# Content records
# Each output has a record beside it (OUTPUT.inputs) with the SHA-256 of
# every input it was made from, and it is made again only when one of those
# changes, never for a date alone. An input is a file, program:NAME (the
# executable on the path, and for a wrapper script the programs it names) or
# tree:FOLDER (every file under it). The thread count is no input, because
# layouts made at 4 and at 8 threads are byte-equal.
CONTENT = STAMPS_CACHE=$(BUILD)/content_hashes.json python3 $(EMBC_ROOT)/flow/common/stamps.py
content_arguments = $(if $(strip $(3)),--settings '$(subst ','\'',$(strip $(3)))') $(1) -- $(2)
PLATFORM_CONTENT = tree:$(PLATFORM_DIR)

# content_stale OUTPUTS,INPUTS[,SETTINGS]: true where the outputs must be made
# A failing comparison stops the recipe, so it is never taken as up to date.
content_stale = { $(CONTENT) stale $(call content_arguments,$(1),$(2),$(3)); content_status=$$?; \
  [ $$content_status -le 1 ] || exit $$content_status; [ $$content_status -eq 0 ]; }

# content_record OUTPUTS,INPUTS[,SETTINGS]: record outputs just made
content_record = $(CONTENT) record $(call content_arguments,$(1),$(2),$(3))

# restart_stale OUTPUTS,INPUTS[,SETTINGS]: remove outputs whose inputs changed
restart_stale = $(CONTENT) restart $(call content_arguments,$(1),$(2),$(3))

# content_settle LEVEL: remove a level's changed outputs, and date the rest
# after their inputs, so that the stage scripts' date rules keep them
# A record whose inputs are still to be made waits for its own stage, so a
# stage made again with a byte-equal result keeps the stages after it.
content_settle = $(CONTENT) settle $(BUILD)/$(1)

# content_copy SOURCE,COPY[,OPTIONS]: copy a file whose content changed
content_copy = { if $(call content_stale,$(2),$(1)); then \
  mkdir -p $(dir $(2)) && cp $(3) $(1) $(2) && $(call content_record,$(2),$(1)); fi; }

# Prerequisite of every rule that decides by content in its recipe
.PHONY: content-check
content-check:

# Stage files of one level
# The level's netlist and constraints come in as 1_2_yosys.v and .sdc, so the
# stage scripts' own synthesis is held as made.
results = $(BUILD)/$(1)/results/asap7/$(1)/base
in_results = $(addprefix $(call results,$(1))/,$(2))
orfs_level = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" \
  -o $(call results,$(1))/1_1_yosys_canonicalize.rtlil

# Hook scripts of each stage
# The stage scripts know only some of their inputs, so an output whose hooks
# changed is removed and the level restarts from there.
# A level that takes another level's hooks names it in LEVEL_hooks.
hook_level = $(or $($(1)_hooks),$(1))
floorplan_hooks = $(foreach hooks,$(call hook_level,$(1)),flow/$(hooks)/floorplan.tcl flow/$(hooks)/macros.tcl \
  $(wildcard flow/$(hooks)/kept_tracks.tcl) $(wildcard flow/$(hooks)/partition_bands.tcl) flow/$(hooks)/pins.tcl) \
  flow/common/scan_swap.tcl flow/common/pins.tcl
pdn_hooks = $(foreach hooks,$(call hook_level,$(1)),flow/$(hooks)/pdn.tcl $(wildcard flow/$(hooks)/post_pdn.tcl) \
  $(wildcard flow/$(hooks)/partition_bands.tcl) $(wildcard flow/$(hooks)/strap_ends.tcl))
place_hooks = flow/common/scan_chains.tcl flow/common/scan_stitch.tcl flow/common/padding.tcl flow/common/checks.tcl \
  $(wildcard flow/$(call hook_level,$(1))/post_global_place.tcl)
route_hooks = flow/common/clock_layer_eco.tcl checks/layout.tcl checks/clock_wire.tcl
# A level's own hooks beyond these are listed in LEVEL_pdn_hooks and
# LEVEL_route_hooks.

# Stage records of one level
# A record holds the files that the stage scripts make from one restart point
# to the next, and what the first of them is read from. The first record also
# holds the level's settings, the flow scripts, the platform and the program.
FLOW_CONTENT = program:$(PNR_EXE) $(FLOW_HOME)/Makefile tree:$(FLOW_HOME)/scripts tree:$(FLOW_HOME)/util $(PLATFORM_CONTENT)
stage_database_outputs = $(call in_results,$(1),1_synth.odb 1_synth.sdc)
stage_database_inputs = $(call in_results,$(1),1_2_yosys.v 1_2_yosys.sdc) flow/$(1)/config.mk $(if $($(1)_hooks),flow/$($(1)_hooks)/config.mk) \
  $($(1)_constraints) $(FLOW_CONTENT) $($(1)_block_views)
stage_database_settings = DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)
stage_floorplan_outputs = $(call in_results,$(1),2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb)
stage_floorplan_inputs = $(call in_results,$(1),1_synth.odb 1_synth.sdc) $(call floorplan_hooks,$(1))
stage_pdn_outputs = $(call in_results,$(1),2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)
stage_pdn_inputs = $(call in_results,$(1),2_3_floorplan_tapcell.odb 2_1_floorplan.sdc) $(call pdn_hooks,$(1)) $($(1)_pdn_hooks)
stage_place_outputs = $(call in_results,$(1),3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb \
  3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
stage_place_inputs = $(call in_results,$(1),2_floorplan.odb 2_floorplan.sdc) $(call place_hooks,$(1))
stage_cts_outputs = $(call in_results,$(1),4_1_cts.odb 4_cts.sdc 4_cts.odb)
stage_cts_inputs = $(call in_results,$(1),3_place.odb 3_place.sdc) $($(1)_cts_hooks)
stage_cts_settings = $(late_stages) PNR_CTS_ARGS=$(PNR_CTS_ARGS)
stage_grt_outputs = $(call in_results,$(1),5_1_grt.odb 5_1_grt.sdc)
stage_grt_inputs = $(call in_results,$(1),4_cts.odb 4_cts.sdc) $($(1)_grt_hooks)
stage_route_outputs = $(call in_results,$(1),5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
stage_route_inputs = $(call in_results,$(1),5_1_grt.odb 5_1_grt.sdc) $(route_hooks) $($(1)_route_hooks)
stage_final_outputs = $(call in_results,$(1),6_final.odb 6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.def \
  6_final.v 6_final.spef) $(BUILD)/$(1)/logs/asap7/$(1)/base/6_report.log
stage_final_inputs = $(call in_results,$(1),5_route.odb 5_route.sdc) $($(1)_final_hooks)
stage_gds_outputs = $(call in_results,$(1),6_final.gds 6_1_merged.gds) \
  $(addprefix $(BUILD)/$(1)/objects/asap7/$(1)/base/,klayout_tech.lef klayout.lyt)
stage_gds_inputs = $(call in_results,$(1),6_final.def) program:klayout $(PLATFORM_CONTENT) $($(1)_gds_inputs)

# stage_restart LEVEL,STAGES and stage_record LEVEL,STAGES
stage_restart_one = $(call restart_stale,$(call stage_$(2)_outputs,$(1)),$(call stage_$(2)_inputs,$(1)),$(call stage_$(2)_settings,$(1)))
stage_record_one = $(call content_record,$(call stage_$(2)_outputs,$(1)),$(call stage_$(2)_inputs,$(1)),$(call stage_$(2)_settings,$(1)))
stage_restart = $(call content_settle,$(1)) $(foreach stage,$(2),&& $(call stage_restart_one,$(1),$(stage)))
stage_record = true $(foreach stage,$(2),&& $(call stage_record_one,$(1),$(stage)))

# orfs_stages LEVEL,STAGES,ARGUMENTS: stage scripts run between their records
define orfs_stages
	@$(call stage_restart,$(1),$(2))
	$(call orfs_level,$(1)) $(3)
	@$(call stage_record,$(1),$(2))
endef

.PHONY: bank-synth bank-floorplan bank-place bank-report bank-views bank-image
.PHONY: cluster-synth cluster-floorplan cluster-place cluster-report cluster-image
.PHONY: bank-cts bank-grt bank-route bank-final
.PHONY: place-all

# Bank synthesis
SYNTH_SETTINGS = SYNTH_DONT_USE=$(SYNTH_DONT_USE_CELLS)
BANK_SYNTH_INPUTS = $(BANK_RTL) $(embc_bank_constraints) tools/synth.tcl $(PLATFORM_CONTENT) program:$(SYNTH_EXE)
bank-synth: $(BUILD)/embc_bank/synth/synth.v
$(BUILD)/embc_bank/synth/synth.v: $(BANK_RTL) constraints/embc_bank.sdc tools/synth.tcl content-check
	@if $(call content_stale,$@,$(BANK_SYNTH_INPUTS),$(SYNTH_SETTINGS)); then \
	  mkdir -p $(dir $@) && \
	  $(call synthesize,embc_bank,$(BANK_RTL),constraints/embc_bank.sdc,$(BANK_MEMORY_LIBS)) && \
	  $(call content_record,$@,$(BANK_SYNTH_INPUTS),$(SYNTH_SETTINGS)); \
	fi

# Hand a level's netlist and constraints to the stage scripts
$(call results,embc_bank)/1_2_yosys.v: $(BUILD)/embc_bank/synth/synth.v content-check
	@$(call content_copy,$<,$@)
$(call results,embc_cluster)/1_2_yosys.v: $(BUILD)/embc_cluster/synth/synth.v content-check
	@$(call content_copy,$<,$@)
$(call results,embc_bank)/1_2_yosys.sdc: constraints/embc_bank.sdc content-check
	@$(call content_copy,$<,$@)
$(call results,embc_cluster)/1_2_yosys.sdc: constraints/embc_cluster.sdc content-check
	@$(call content_copy,$<,$@)

# Bank floorplan and placement
bank-floorplan: $(call results,embc_bank)/1_2_yosys.v $(call results,embc_bank)/1_2_yosys.sdc
	$(call orfs_stages,embc_bank,database floorplan pdn,floorplan)
bank-place: bank-floorplan
	$(call orfs_stages,embc_bank,place,place)

BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Bank clock tree, routing, final database, GDS and picture
# Repair from the clock tree on works at the slow and fast corners.
late_stages = CORNERS="slow fast"

# Final report, then the GDS only where its inputs changed
# The stock GDS rule streams again on every call, and each stream carries a
# new time stamp, so that a sign-off run made before the call would no longer
# match the GDS.
final_files = $(BUILD)/$(1)/logs/asap7/$(1)/base/6_report.log $(call results,$(1))/6_final.v $(call results,$(1))/6_final.sdc
define final_stages
	$(call orfs_stages,$(1),final,$(late_stages) $(call final_files,$(1)))
	@$(call stage_restart_one,$(1),gds)
	@if [ ! -f $(call results,$(1))/6_final.gds ]; then \
	  $(call orfs_level,$(1)) $(late_stages) finish && \
	  $(call stage_record,$(1),gds); \
	else \
	  echo "final: $(1) GDS is kept, its final DEF and merge inputs are unchanged"; \
	fi
endef

# final_copy LEVEL,SUFFIX: a final file of the stage scripts under the level's name
final_copy = $(call content_copy,$(call results,$(1))/6_final.$(2),$(BUILD)/$(1)/final/$(1).$(2),-p)

embc_bank_cts_hooks = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/padding.tcl constraints/embc_bank.sdc
embc_bank_grt_hooks = flow/common/padding.tcl
bank-cts: bank-place
	$(call orfs_stages,embc_bank,cts,$(late_stages) cts)
bank-grt: bank-cts
	$(call orfs_stages,embc_bank,grt,$(late_stages) grt)
bank-route: bank-grt
	$(call orfs_stages,embc_bank,route,$(late_stages) route)
bank-final: bank-route
	$(call final_stages,embc_bank)
	$(MAKE) --no-print-directory $(BUILD)/embc_bank/final/embc_bank.png
BANK_PICTURE_INPUTS = $(BUILD)/embc_bank/final/embc_bank.def $(BANK_LEFS) flow/common/save_image.tcl program:$(PICTURE_EXE)
$(BUILD)/embc_bank/final/embc_bank.png: $(call results,embc_bank)/6_final.gds flow/common/save_image.tcl content-check
	@$(foreach suffix,def gds v sdc,$(call final_copy,embc_bank,$(suffix)) &&) true
	@if $(call content_stale,$@,$(BANK_PICTURE_INPUTS)); then \
	  LEVEL=embc_bank DEF=$(BUILD)/embc_bank/final/embc_bank.def LEFS="$(BANK_LEFS)" \
	    IMAGE=$(BUILD)/embc_bank/final/embc_bank.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$@,$(BANK_PICTURE_INPUTS)); \
	fi
$(BUILD)/embc_bank/final/embc_bank.def:
	$(MAKE) --no-print-directory bank-final

# Bank placed timing, counts, DEF and picture
bank-report: bank-place
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_bank RESULTS=$(call results,embc_bank) \
	  MEMORY_LIBS="$(BANK_MEMORY_LIBS)" CELL_LIBS="$(SLOW_CELL_LIBS)" \
	  $(call pnr_script,flow/common/report_place.tcl) 2>&1 | tee $(BUILD)/embc_bank/report_place.log
bank-image: bank-report
	LEVEL=embc_bank DEF=$(BUILD)/embc_bank/placed.def \
	  LEFS="$(BANK_LEFS)" IMAGE=$(BUILD)/embc_bank/placed.png $(call picture,flow/common/save_image.tcl)

# Bank views for the cluster, one session a corner
BANK_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/embc_bank/views/embc_bank_$(corner).lib) $(BUILD)/embc_bank/views/embc_bank.lef
# They are written from the routed database, and redone whenever it changes.
bank_view_files = $(BUILD)/embc_bank/views/embc_bank_$(1).lib $(BUILD)/embc_bank/views/embc_bank_$(1)_views.sdc \
  $(if $(filter typical,$(1)),$(BUILD)/embc_bank/views/embc_bank.lef)
BANK_VIEW_INPUTS = $(call results,embc_bank)/6_final.odb $(embc_bank_constraints) flow/common/write_views.tcl \
  $(PLATFORM_CONTENT) program:$(PNR_EXE)
bank-views: bank-final
	$(MAKE) --no-print-directory $(BANK_VIEWS)
$(BUILD)/embc_bank/views/embc_bank_%.lib: $(BUILD)/embc_bank/final/embc_bank.def flow/common/write_views.tcl constraints/embc_bank.sdc content-check
	@if $(call content_stale,$(call bank_view_files,$*),$(BANK_VIEW_INPUTS)); then \
	  mkdir -p $(dir $@) && \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_bank CORNER_NAME=$* ODB=$(call results,embc_bank)/6_final.odb \
	    SDC=constraints/embc_bank.sdc VIEWS=$(dir $@) \
	    MEMORY_LIBS="$(BANK_MEMORY_LIBS)" PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) \
	    $(call pnr_script,flow/common/write_views.tcl) 2>&1 | tee $(dir $@)views_$*.log && \
	  $(call content_record,$(call bank_view_files,$*),$(BANK_VIEW_INPUTS)); \
	fi
$(BUILD)/embc_bank/views/embc_bank.lef: $(BUILD)/embc_bank/views/embc_bank_typical.lib

# Cluster synthesis, with the bank as a hardened block
BANK_SLOW_VIEW = $(BUILD)/embc_bank/views/embc_bank_slow.lib
CLUSTER_SYNTH_INPUTS = $(CLUSTER_RTL) $(embc_cluster_constraints) tools/synth.tcl $(BANK_SLOW_VIEW) \
  $(PLATFORM_CONTENT) program:$(SYNTH_EXE)
cluster-synth: $(BUILD)/embc_cluster/synth/synth.v
$(BUILD)/embc_cluster/synth/synth.v: $(CLUSTER_RTL) constraints/embc_cluster.sdc tools/synth.tcl $(BANK_SLOW_VIEW) content-check
	@if $(call content_stale,$@,$(CLUSTER_SYNTH_INPUTS),$(SYNTH_SETTINGS)); then \
	  mkdir -p $(dir $@) && \
	  $(call synthesize,embc_cluster,$(CLUSTER_RTL),constraints/embc_cluster.sdc,$(CLUSTER_MEMORY_LIBS) $(BANK_SLOW_VIEW)) && \
	  $(call content_record,$@,$(CLUSTER_SYNTH_INPUTS),$(SYNTH_SETTINGS)); \
	fi

# Cluster floorplan and placement
# The partitions come in by their abstract and slow view.
embc_cluster_block_views = $(BUILD)/embc_bank/views/embc_bank.lef $(BANK_SLOW_VIEW)
cluster-floorplan: $(call results,embc_cluster)/1_2_yosys.v $(call results,embc_cluster)/1_2_yosys.sdc $(BANK_VIEWS)
	$(call orfs_stages,embc_cluster,database floorplan pdn,floorplan)
cluster-place: cluster-floorplan
	$(call orfs_stages,embc_cluster,place,place)

# Cluster placed timing, counts, DEF and picture
cluster-report: cluster-place
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_cluster RESULTS=$(call results,embc_cluster) \
	  MEMORY_LIBS="$(CLUSTER_MEMORY_LIBS)" BLOCK_LIBS="$(BANK_SLOW_VIEW)" CELL_LIBS="$(SLOW_CELL_LIBS)" \
	  $(call pnr_script,flow/common/report_place.tcl) 2>&1 | tee $(BUILD)/embc_cluster/report_place.log
cluster-image: cluster-report
	LEVEL=embc_cluster DEF=$(BUILD)/embc_cluster/placed.def \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BUILD)/embc_bank/views/embc_bank.lef" \
	  IMAGE=$(BUILD)/embc_cluster/placed.png $(call picture,flow/common/save_image.tcl)

# Both levels through placement, with their reports and pictures
place-all: bank-image cluster-image

# Pictures of the routed levels for the run records
# Committed under runs/images, so drawn at 0.4 um a pixel to stay small.
.PHONY: run-pictures
run-pictures: bank-final cluster-final
	LEVEL=embc_bank DEF=$(BUILD)/embc_bank/final/embc_bank.def LEFS="$(BANK_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_bank_routed.png $(call picture,flow/common/save_image.tcl)
	LEVEL=embc_cluster DEF=$(CLUSTER_FINAL)/embc_cluster.def LEFS="$(CLUSTER_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_cluster_routed.png $(call picture,flow/common/save_image.tcl)
