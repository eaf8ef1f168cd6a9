# Release 1.2: spare-cell islands in both levels, by ECO on the released layouts

# The bank starts from its routed database of release 1.0 (= 1.1), the
# cluster from release 1.1's routed cluster (ECO 1) with the bank's 1.2
# views. Each step decides by the content of its inputs, as the flow's
# stages do (flow/flow.mk), and saves a database of its own.
SPARES_BANK_BUILD = $(BUILD)/embc_bank_spares
SPARES_CLUSTER_BUILD = $(BUILD)/embc_cluster_spares
SPARES_BANK_RESULTS = $(SPARES_BANK_BUILD)/results/asap7/embc_bank/base
SPARES_CLUSTER_RESULTS = $(SPARES_CLUSTER_BUILD)/results/asap7/embc_cluster/base
SPARES_BANK_FINAL = $(SPARES_BANK_BUILD)/final
SPARES_CLUSTER_FINAL = $(SPARES_CLUSTER_BUILD)/final
SPARES_BANK_VIEWS_DIR = $(SPARES_BANK_BUILD)/views

# Starts and their committed checksums
SPARES_START_bank ?= $(BUILD)/embc_bank/final/embc_bank.def
SPARES_START_cluster ?= $(ECO_FINAL)/embc_cluster.def
SPARES_START_ODB_bank = $(call results,embc_bank)/6_final.odb
SPARES_START_ODB_cluster = $(ECO_RESULTS)/6_final.odb
SPARES_SUM_bank = spares/release-1.1_embc_bank.sha256
SPARES_SUM_cluster = spares/release-1.1_embc_cluster.sha256
SPARES_MAKE_bank = bank-final
SPARES_MAKE_cluster = eco-final

# Level settings, read from each level's flow settings
level_setting = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)
spares_layers = MIN_ROUTING_LAYER=$(call level_setting,$(1),MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call level_setting,$(1),MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call level_setting,$(1),MIN_CLK_ROUTING_LAYER)
SPARES_LAYERS_bank = $(call spares_layers,embc_bank)
SPARES_LAYERS_cluster = $(call spares_layers,embc_cluster)
# The level's own hook before global routing: the bank's padding, the
# cluster's kept M7 tracks and padding
SPARES_ROUTE_HOOK_bank = flow/common/padding.tcl
SPARES_ROUTE_HOOK_cluster = flow/embc_cluster/pre_global_route.tcl
# Hardened partitions whose pins the islands keep off
SPARES_KEEPOFF_bank =
SPARES_KEEPOFF_cluster = embc_bank
SPARES_BUILD_bank = $(SPARES_BANK_BUILD)
SPARES_BUILD_cluster = $(SPARES_CLUSTER_BUILD)
SPARES_RESULTS_bank = $(SPARES_BANK_RESULTS)
SPARES_RESULTS_cluster = $(SPARES_CLUSTER_RESULTS)
SPARES_LEVEL_bank = embc_bank
SPARES_LEVEL_cluster = embc_cluster
SPARES_START_RESULTS_bank = $(call results,embc_bank)
SPARES_START_RESULTS_cluster = $(ECO_RESULTS)
spares_env = EMBC_FLOW=$(EMBC_ROOT)/flow $(SPARES_LAYERS_$(1))

.PHONY: spares-bank spares-cluster spares-start-changed
.PHONY: spares-start-check-bank spares-start-check-cluster spares-islands-bank spares-islands-cluster
.PHONY: spares-route-bank spares-route-cluster spares-fill-bank spares-fill-cluster spares-bank-views

# Check that a start is the released layout
define spares_start_rule
spares-start-check-$(1):
	@expected=$$$$(cut -d ' ' -f 1 $(SPARES_SUM_$(1))); actual=$$$$(sha256sum $$(SPARES_START_$(1)) | cut -d ' ' -f 1); \
	if [ -n "$$$$actual" ] && [ "$$$$actual" = "$$$$expected" ]; then \
	  echo "spares-start: PASS $$(SPARES_START_$(1)) is release 1.1's final $(SPARES_LEVEL_$(1)) DEF"; \
	else \
	  echo "spares-start: FAIL $$(SPARES_START_$(1)) has SHA-256 $$$${actual:-none}, release 1.1's is $$$$expected"; exit 1; \
	fi
endef
$(eval $(call spares_start_rule,bank))
$(eval $(call spares_start_rule,cluster))

# A start with one cell moved by a site must fail the check, at each level
spares-start-changed:
	@mkdir -p $(BUILD)/spares-start-changed
	@status=0; \
	for level in bank cluster; do \
	  case $$level in bank) start=$(SPARES_START_bank);; *) start=$(SPARES_START_cluster);; esac; \
	  changed=$(BUILD)/spares-start-changed/$$level.def; \
	  awk '!moved && / PLACED \( / { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; moved = 1; break } } { print }' \
	    $$start > $$changed; \
	  if $(MAKE) --no-print-directory spares-start-check-$$level SPARES_START_$$level=$$changed \
	       > $(BUILD)/spares-start-changed/$$level.log 2>&1; then \
	    echo "spares-start-changed: FAIL a changed $$level start DEF passed the check"; status=1; \
	  elif grep -q "^spares-start: FAIL" $(BUILD)/spares-start-changed/$$level.log; then \
	    echo "spares-start-changed: PASS the changed $$level start DEF failed the check"; \
	  else \
	    echo "spares-start-changed: FAIL the $$level check did not run, see $(BUILD)/spares-start-changed/$$level.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Islands: spares and ties placed, tie nets routed globally
# A released start is checked at every call, whatever the records say.
spares_islands_inputs = $(SPARES_START_ODB_$(1)) $(SPARES_START_$(1)) $(SPARES_SUM_$(1)) flow/spares/islands.tcl \
  flow/spares/plan_islands.py flow/common/padding.tcl $(SPARES_ROUTE_HOOK_$(1)) program:$(PNR_EXE) program:python3
define spares_islands_rule
spares-islands-$(1): $(SPARES_RESULTS_$(1))/spares_1_islands.odb
$(SPARES_RESULTS_$(1))/spares_1_islands.odb: $(SPARES_MAKE_$(1)) content-check
	$(if $(SPARES_SUM_$(1)),@$$(MAKE) --no-print-directory spares-start-check-$(1),@echo "spares-start: $(1) starts from its own flow's routed layout")
	@if $$(call content_stale,$$@,$$(call spares_islands_inputs,$(1)),$$(SPARES_LAYERS_$(1)) KEEPOFF=$(SPARES_KEEPOFF_$(1))); then \
	  mkdir -p $$(dir $$@) $(SPARES_BUILD_$(1))/logs && \
	  START_ODB=$(SPARES_START_ODB_$(1)) OUTPUT_ODB=$$@ SPARES_WORK=$(SPARES_BUILD_$(1))/islands \
	    GLOBAL_ROUTE_HOOK=$(EMBC_ROOT)/$(SPARES_ROUTE_HOOK_$(1)) PIN_KEEPOFF_MASTERS="$(SPARES_KEEPOFF_$(1))" \
	    $$(call spares_env,$(1)) $$(call pnr_script,flow/spares/islands.tcl) 2>&1 | tee $(SPARES_BUILD_$(1))/logs/spares_1_islands.log && \
	  $$(call content_record,$$@,$$(call spares_islands_inputs,$(1)),$$(SPARES_LAYERS_$(1)) KEEPOFF=$(SPARES_KEEPOFF_$(1))); \
	fi
endef
$(eval $(call spares_islands_rule,bank))
$(eval $(call spares_islands_rule,cluster))

# Detailed route of the tie nets, then the clock trunk stage again
# The level's hook before global routing serves a new global route of any
# nets that the router leaves in a violation.
spares_route_inputs = $(SPARES_RESULTS_$(1))/spares_1_islands.odb flow/spares/route.tcl $(route_hooks) \
  $(SPARES_ROUTE_HOOK_$(1)) flow/common/padding.tcl program:$(PNR_EXE)
define spares_route_rule
spares-route-$(1): $(SPARES_RESULTS_$(1))/spares_3_clock.odb
$(SPARES_RESULTS_$(1))/spares_3_clock.odb: $(SPARES_RESULTS_$(1))/spares_1_islands.odb content-check
	@if $$(call content_stale,$$@ $(SPARES_RESULTS_$(1))/spares_2_route.odb,$$(call spares_route_inputs,$(1)),$$(SPARES_LAYERS_$(1))); then \
	  INPUT_ODB=$$< ROUTE_ODB=$(SPARES_RESULTS_$(1))/spares_2_route.odb OUTPUT_ODB=$$@ \
	    DRC_REPORT=$(SPARES_BUILD_$(1))/route_drc.rpt GLOBAL_ROUTE_HOOK=$(EMBC_ROOT)/$(SPARES_ROUTE_HOOK_$(1)) \
	    $$(call spares_env,$(1)) \
	    $$(call pnr_script,flow/spares/route.tcl) 2>&1 | tee $(SPARES_BUILD_$(1))/logs/spares_2_route.log && \
	  $$(call content_record,$$@ $(SPARES_RESULTS_$(1))/spares_2_route.odb,$$(call spares_route_inputs,$(1)),$$(SPARES_LAYERS_$(1))); \
	fi
endef
$(eval $(call spares_route_rule,bank))
$(eval $(call spares_route_rule,cluster))

# Fillers in the sites left over; the constraints are the start's
spares_fill_outputs = $(addprefix $(SPARES_RESULTS_$(1))/,6_1_fill.odb 5_route.sdc 6_1_fill.sdc)
spares_fill_inputs = $(SPARES_RESULTS_$(1))/spares_3_clock.odb flow/spares/fill.tcl flow/common/padding.tcl \
  $(SPARES_START_RESULTS_$(1))/5_route.sdc $(SPARES_START_RESULTS_$(1))/6_1_fill.sdc program:$(PNR_EXE)
define spares_fill_rule
spares-fill-$(1): $(SPARES_RESULTS_$(1))/6_1_fill.odb
$(SPARES_RESULTS_$(1))/6_1_fill.odb: $(SPARES_RESULTS_$(1))/spares_3_clock.odb content-check
	@if $$(call content_stale,$$(call spares_fill_outputs,$(1)),$$(call spares_fill_inputs,$(1))); then \
	  INPUT_ODB=$$< OUTPUT_ODB=$$@ $$(call spares_env,$(1)) \
	    $$(call pnr_script,flow/spares/fill.tcl) 2>&1 | tee $(SPARES_BUILD_$(1))/logs/spares_3_fill.log && \
	  cp $(SPARES_START_RESULTS_$(1))/5_route.sdc $(SPARES_RESULTS_$(1))/5_route.sdc && \
	  cp $(SPARES_START_RESULTS_$(1))/6_1_fill.sdc $(SPARES_RESULTS_$(1))/6_1_fill.sdc && \
	  $$(call content_record,$$(call spares_fill_outputs,$(1)),$$(call spares_fill_inputs,$(1))); \
	fi
endef
$(eval $(call spares_fill_rule,bank))
$(eval $(call spares_fill_rule,cluster))

# Bank: final report, GDS, DEF, netlist and picture, by the flow's scripts
spares_bank_orfs = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/embc_bank/config.mk WORK_HOME=$(SPARES_BANK_BUILD) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(late_stages)
SPARES_BANK_FINAL_OUTPUTS = $(addprefix $(SPARES_BANK_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds) \
  $(addprefix $(SPARES_BANK_FINAL)/embc_bank.,def gds v sdc png)
SPARES_BANK_FINAL_INPUTS = $(call spares_fill_outputs,bank) flow/embc_bank/config.mk $(BANK_LEFS) \
  flow/common/save_image.tcl $(FLOW_CONTENT) program:klayout program:$(PICTURE_EXE)
spares-bank: $(SPARES_BANK_FINAL)/embc_bank.def
$(SPARES_BANK_FINAL)/embc_bank.def: $(SPARES_BANK_RESULTS)/6_1_fill.odb content-check
	@if $(call content_stale,$(SPARES_BANK_FINAL_OUTPUTS),$(SPARES_BANK_FINAL_INPUTS),$(late_stages)); then \
	  $(spares_bank_orfs) do-6_final.sdc do-6_report && \
	  $(spares_bank_orfs) do-gds && \
	  mkdir -p $(SPARES_BANK_FINAL) && \
	  $(foreach suffix,def gds v sdc,cp -p $(SPARES_BANK_RESULTS)/6_final.$(suffix) $(SPARES_BANK_FINAL)/embc_bank.$(suffix) &&) \
	  LEVEL=embc_bank DEF=$@ LEFS="$(BANK_LEFS)" \
	    IMAGE=$(SPARES_BANK_FINAL)/embc_bank.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$(SPARES_BANK_FINAL_OUTPUTS),$(SPARES_BANK_FINAL_INPUTS),$(late_stages)); \
	else \
	  echo "spares-bank: kept, its inputs are unchanged"; \
	fi

# Bank 1.2 views for the cluster, one session a corner, as release 1.0's
SPARES_BANK_VIEWS = $(foreach corner,slow typical fast,$(SPARES_BANK_VIEWS_DIR)/embc_bank_$(corner).lib) $(SPARES_BANK_VIEWS_DIR)/embc_bank.lef
spares_bank_view_files = $(SPARES_BANK_VIEWS_DIR)/embc_bank_$(1).lib $(SPARES_BANK_VIEWS_DIR)/embc_bank_$(1)_views.sdc \
  $(if $(filter typical,$(1)),$(SPARES_BANK_VIEWS_DIR)/embc_bank.lef)
SPARES_BANK_VIEW_INPUTS = $(SPARES_BANK_RESULTS)/6_final.odb $(embc_bank_constraints) flow/common/write_views.tcl \
  $(PLATFORM_CONTENT) program:$(PNR_EXE)
spares-bank-views: spares-bank
	$(MAKE) --no-print-directory $(SPARES_BANK_VIEWS)
$(SPARES_BANK_VIEWS_DIR)/embc_bank_%.lib: $(SPARES_BANK_FINAL)/embc_bank.def flow/common/write_views.tcl constraints/embc_bank.sdc content-check
	@if $(call content_stale,$(call spares_bank_view_files,$*),$(SPARES_BANK_VIEW_INPUTS)); then \
	  mkdir -p $(dir $@) && \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=embc_bank CORNER_NAME=$* ODB=$(SPARES_BANK_RESULTS)/6_final.odb \
	    SDC=constraints/embc_bank.sdc VIEWS=$(dir $@) \
	    MEMORY_LIBS="$(BANK_MEMORY_LIBS)" PLATFORM_LIB_DIR=$(ASAP7_LIB_DIR) \
	    $(call pnr_script,flow/common/write_views.tcl) 2>&1 | tee $(dir $@)views_$*.log && \
	  $(call content_record,$(call spares_bank_view_files,$*),$(SPARES_BANK_VIEW_INPUTS)); \
	fi
$(SPARES_BANK_VIEWS_DIR)/embc_bank.lef: $(SPARES_BANK_VIEWS_DIR)/embc_bank_typical.lib

# Cluster: final report and GDS with bank 1.2's views and GDS
# The cluster's flow settings name release 1.0's bank views; the stage
# scripts take bank 1.2's in their place from the command line. The
# platform appends the LVT cells' LEF to the LEF list itself, and a list set
# on the command line replaces that, so it names the LEF too; without it the
# GDS merge leaves every LVT cell out.
SPARES_BANK_VIEW_SETTINGS = ADDITIONAL_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SPARES_BANK_VIEWS_DIR)/embc_bank.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  ADDITIONAL_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(SPARES_BANK_VIEWS_DIR)/embc_bank_slow.lib" \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(SPARES_BANK_VIEWS_DIR)/embc_bank_slow.lib' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(SPARES_BANK_VIEWS_DIR)/embc_bank_fast.lib' \
  ADDITIONAL_GDS=$(SPARES_BANK_FINAL)/embc_bank.gds
spares_cluster_orfs = $(ORFS) DESIGN_CONFIG=$(EMBC_ROOT)/flow/embc_cluster/config.mk WORK_HOME=$(SPARES_CLUSTER_BUILD) \
  EMBC_ROOT=$(EMBC_ROOT) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(late_stages) $(SPARES_BANK_VIEW_SETTINGS)
SPARES_CLUSTER_LEFS = $(filter-out $(BUILD)/embc_bank/views/embc_bank.lef,$(CLUSTER_LEFS)) $(SPARES_BANK_VIEWS_DIR)/embc_bank.lef
SPARES_CLUSTER_FINAL_OUTPUTS = $(addprefix $(SPARES_CLUSTER_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds) \
  $(addprefix $(SPARES_CLUSTER_FINAL)/embc_cluster.,def gds v sdc png)
SPARES_CLUSTER_FINAL_INPUTS = $(call spares_fill_outputs,cluster) flow/embc_cluster/config.mk $(embc_cluster_final_hooks) \
  $(SPARES_BANK_FINAL)/embc_bank.gds $(SPARES_BANK_VIEWS) flow/embc_cluster/write_def.tcl flow/common/save_image.tcl \
  $(SPARES_CLUSTER_LEFS) $(FLOW_CONTENT) program:klayout program:$(PICTURE_EXE)
spares-cluster: $(SPARES_CLUSTER_FINAL)/embc_cluster.def
$(SPARES_CLUSTER_FINAL)/embc_cluster.def: $(SPARES_CLUSTER_RESULTS)/6_1_fill.odb spares-bank-views content-check
	@if $(call content_stale,$(SPARES_CLUSTER_FINAL_OUTPUTS),$(SPARES_CLUSTER_FINAL_INPUTS),$(late_stages) $(SPARES_BANK_VIEW_SETTINGS)); then \
	  $(spares_cluster_orfs) do-6_final.sdc do-6_report && \
	  $(spares_cluster_orfs) do-gds && \
	  mkdir -p $(SPARES_CLUSTER_FINAL) && \
	  $(foreach suffix,gds v sdc,cp -p $(SPARES_CLUSTER_RESULTS)/6_final.$(suffix) $(SPARES_CLUSTER_FINAL)/embc_cluster.$(suffix) &&) \
	  ODB=$(SPARES_CLUSTER_RESULTS)/6_final.odb DEF=$@ \
	    $(call pnr_script,flow/embc_cluster/write_def.tcl) 2>&1 | tee $(SPARES_CLUSTER_FINAL)/write_def.log && \
	  LEVEL=embc_cluster DEF=$@ LEFS="$(SPARES_CLUSTER_LEFS)" \
	    IMAGE=$(SPARES_CLUSTER_FINAL)/embc_cluster.png $(call picture,flow/common/save_image.tcl) && \
	  $(call content_record,$(SPARES_CLUSTER_FINAL_OUTPUTS),$(SPARES_CLUSTER_FINAL_INPUTS),$(late_stages) $(SPARES_BANK_VIEW_SETTINGS)); \
	else \
	  echo "spares-cluster: kept, its inputs are unchanged"; \
	fi

# Pictures of release 1.2's routed levels and of their islands alone, for
# the run records
.PHONY: run-pictures-spares
run-pictures-spares: spares-cluster
	LEVEL=embc_bank DEF=$(SPARES_BANK_FINAL)/embc_bank.def LEFS="$(BANK_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_bank_1.2_routed.png $(call picture,flow/common/save_image.tcl)
	LEVEL=embc_cluster DEF=$(SPARES_CLUSTER_FINAL)/embc_cluster.def LEFS="$(SPARES_CLUSTER_LEFS)" IMAGE_RESOLUTION=0.4 \
	  IMAGE=runs/images/embc_cluster_1.2_routed.png $(call picture,flow/common/save_image.tcl)
	DEF=$(SPARES_BANK_FINAL)/embc_bank.def LEFS="$(BANK_LEFS)" IMAGE_RESOLUTION=0.25 \
	  IMAGE=runs/images/embc_bank_1.2_islands.png $(call picture,flow/spares/island_image.tcl)
	DEF=$(SPARES_CLUSTER_FINAL)/embc_cluster.def LEFS="$(SPARES_CLUSTER_LEFS)" IMAGE_RESOLUTION=0.25 \
	  IMAGE=runs/images/embc_cluster_1.2_islands.png $(call picture,flow/spares/island_image.tcl)
