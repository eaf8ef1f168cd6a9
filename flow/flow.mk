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

# Cells the flow may not use
# The platform's list, and flops that have no scan twin.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# Stage files of one level
# The level's netlist and constraints come in as 1_2_yosys.v and .sdc, so the
# stage scripts' own synthesis is held as made.
results = $(BUILD)/$(1)/results/asap7/$(1)/base
orfs_level = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" \
  -o $(call results,$(1))/1_1_yosys_canonicalize.rtlil

# Hook scripts of each stage
# The stage scripts know only their own inputs, so an output older than one of
# its hooks is removed and the level restarts from there.
floorplan_hooks = flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl $(wildcard flow/$(1)/kept_tracks.tcl) \
  $(wildcard flow/$(1)/partition_bands.tcl) flow/$(1)/pins.tcl flow/common/scan_swap.tcl flow/common/pins.tcl
pdn_hooks = flow/$(1)/pdn.tcl $(wildcard flow/$(1)/post_pdn.tcl) $(wildcard flow/$(1)/partition_bands.tcl) \
  $(wildcard flow/$(1)/strap_ends.tcl)
place_hooks = flow/common/scan_chains.tcl flow/common/scan_stitch.tcl flow/common/padding.tcl flow/common/checks.tcl
define restart_stale
	@for script in $(2); do \
	  if [ -f $(1) ] && [ $$script -nt $(1) ]; then echo "restart: $$script changed"; rm -f $(1); fi; \
	done
endef

.PHONY: bank-synth bank-floorplan bank-place bank-report bank-views bank-image
.PHONY: cluster-synth cluster-floorplan cluster-place cluster-report cluster-image
.PHONY: bank-cts bank-grt bank-route bank-final
.PHONY: place-all

# Bank synthesis
bank-synth: $(BUILD)/embc_bank/synth/synth.v
$(BUILD)/embc_bank/synth/synth.v: $(BANK_RTL) constraints/embc_bank.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	$(call synthesize,embc_bank,$(BANK_RTL),constraints/embc_bank.sdc,$(BANK_MEMORY_LIBS))

# Hand a level's netlist and constraints to the stage scripts
$(BUILD)/embc_bank/results/asap7/embc_bank/base/1_2_yosys.v: $(BUILD)/embc_bank/synth/synth.v
	mkdir -p $(dir $@)
	cp $< $@
$(BUILD)/embc_cluster/results/asap7/embc_cluster/base/1_2_yosys.v: $(BUILD)/embc_cluster/synth/synth.v
	mkdir -p $(dir $@)
	cp $< $@
$(BUILD)/embc_bank/results/asap7/embc_bank/base/1_2_yosys.sdc: constraints/embc_bank.sdc
	mkdir -p $(dir $@)
	cp $< $@
$(BUILD)/embc_cluster/results/asap7/embc_cluster/base/1_2_yosys.sdc: constraints/embc_cluster.sdc
	mkdir -p $(dir $@)
	cp $< $@

# Bank floorplan and placement
bank-floorplan: $(call results,embc_bank)/1_2_yosys.v $(call results,embc_bank)/1_2_yosys.sdc
	$(call restart_stale,$(call results,embc_bank)/2_1_floorplan.odb,$(call floorplan_hooks,embc_bank))
	$(call restart_stale,$(call results,embc_bank)/2_4_floorplan_pdn.odb,$(call pdn_hooks,embc_bank))
	$(call orfs_level,embc_bank) floorplan
bank-place: bank-floorplan
	$(call restart_stale,$(call results,embc_bank)/3_1_place_gp_skip_io.odb,$(place_hooks))
	$(call orfs_level,embc_bank) place

BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Bank clock tree, routing, final database, GDS and picture
# Repair from the clock tree on works at the slow and fast corners.
late_stages = CORNERS="slow fast"

# Final report, then the GDS only where it is missing or older than the DEF
# The stock GDS rule streams again on every call, and each stream carries a
# new time stamp, so that a sign-off run made before the call would no longer
# match the GDS.
final_files = $(BUILD)/$(1)/logs/asap7/$(1)/base/6_report.log $(call results,$(1))/6_final.v $(call results,$(1))/6_final.sdc
define final_stages
	$(call orfs_level,$(1)) $(late_stages) $(call final_files,$(1))
	@if [ ! -f $(call results,$(1))/6_final.gds ] || [ $(call results,$(1))/6_final.def -nt $(call results,$(1))/6_final.gds ]; then \
	  $(call orfs_level,$(1)) $(late_stages) finish; \
	else \
	  echo "final: $(1) GDS is newer than its final DEF and is kept"; \
	fi
endef
cts_hooks = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/padding.tcl constraints/embc_bank.sdc
bank-cts: bank-place
	$(call restart_stale,$(call results,embc_bank)/4_1_cts.odb,$(cts_hooks))
	$(call orfs_level,embc_bank) $(late_stages) cts
bank-grt: bank-cts
	$(call orfs_level,embc_bank) $(late_stages) grt
route_hooks = flow/common/clock_layer_eco.tcl
bank-route: bank-grt
	$(call restart_stale,$(call results,embc_bank)/5_2_route.odb,$(route_hooks))
	$(call orfs_level,embc_bank) $(late_stages) route
bank-final: bank-route
	$(call final_stages,embc_bank)
	$(MAKE) --no-print-directory $(BUILD)/embc_bank/final/embc_bank.png
$(BUILD)/embc_bank/final/embc_bank.png: $(call results,embc_bank)/6_final.gds flow/common/save_image.tcl
	mkdir -p $(BUILD)/embc_bank/final
	cp -p $(call results,embc_bank)/6_final.def $(BUILD)/embc_bank/final/embc_bank.def
	cp -p $(call results,embc_bank)/6_final.gds $(BUILD)/embc_bank/final/embc_bank.gds
	cp -p $(call results,embc_bank)/6_final.v $(BUILD)/embc_bank/final/embc_bank.v
	cp -p $(call results,embc_bank)/6_final.sdc $(BUILD)/embc_bank/final/embc_bank.sdc
	LEVEL=embc_bank DEF=$(BUILD)/embc_bank/final/embc_bank.def LEFS="$(BANK_LEFS)" \
	  IMAGE=$(BUILD)/embc_bank/final/embc_bank.png $(call picture,flow/common/save_image.tcl)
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
# They are written from the routed database, and redone whenever it is.
bank-views: bank-final
	$(MAKE) --no-print-directory $(BANK_VIEWS)
$(BUILD)/embc_bank/views/embc_bank_%.lib: $(BUILD)/embc_bank/final/embc_bank.def flow/common/write_views.tcl constraints/embc_bank.sdc
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_bank CORNER_NAME=$* ODB=$(call results,embc_bank)/6_final.odb \
	  SDC=constraints/embc_bank.sdc VIEWS=$(dir $@) \
	  MEMORY_LIBS="$(BANK_MEMORY_LIBS)" PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) \
	  $(call pnr_script,flow/common/write_views.tcl) 2>&1 | tee $(dir $@)views_$*.log
$(BUILD)/embc_bank/views/embc_bank.lef: $(BUILD)/embc_bank/views/embc_bank_typical.lib

# Cluster synthesis, with the bank as a hardened block
BANK_SLOW_VIEW = $(BUILD)/embc_bank/views/embc_bank_slow.lib
cluster-synth: $(BUILD)/embc_cluster/synth/synth.v
$(BUILD)/embc_cluster/synth/synth.v: $(CLUSTER_RTL) constraints/embc_cluster.sdc tools/synth.tcl $(BANK_SLOW_VIEW)
	mkdir -p $(dir $@)
	$(call synthesize,embc_cluster,$(CLUSTER_RTL),constraints/embc_cluster.sdc,$(CLUSTER_MEMORY_LIBS) $(BANK_SLOW_VIEW))

# Cluster floorplan and placement
cluster-floorplan: $(call results,embc_cluster)/1_2_yosys.v $(call results,embc_cluster)/1_2_yosys.sdc $(BANK_VIEWS)
	$(call restart_stale,$(call results,embc_cluster)/2_1_floorplan.odb,$(call floorplan_hooks,embc_cluster))
	$(call restart_stale,$(call results,embc_cluster)/2_4_floorplan_pdn.odb,$(call pdn_hooks,embc_cluster))
	$(call orfs_level,embc_cluster) floorplan
cluster-place: cluster-floorplan
	$(call restart_stale,$(call results,embc_cluster)/3_1_place_gp_skip_io.odb,$(place_hooks))
	$(call orfs_level,embc_cluster) place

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
