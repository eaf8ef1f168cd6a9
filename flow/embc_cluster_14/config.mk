# Cluster flow settings of release 1.4

# Release 1.0's floorplan, grid, placement, tree and routing settings, on
# release 1.4's netlist beside bank 1.2
include $(EMBC_ROOT)/flow/embc_cluster/config.mk

export DESIGN_NICKNAME = embc_cluster_14
export SYNTH_NETLIST_FILES = $(EMBC_ROOT)/build/embc_cluster_14/synth/synth.v

# Bank 1.2's abstract, views and GDS
EMBC_BANK_VIEWS = $(EMBC_ROOT)/build/embc_bank_spares/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(EMBC_BANK_VIEWS)/embc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(EMBC_BANK_VIEWS)/embc_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(EMBC_BANK_VIEWS)/embc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(EMBC_BANK_VIEWS)/embc_bank_fast.lib
export ADDITIONAL_GDS = $(EMBC_ROOT)/build/embc_bank_spares/final/embc_bank.gds

# Island sites
# The spare islands go into free sites after routing. Sites for them are
# planned on the empty floorplan, held by hard placement blockages through
# placement, the clock tree and routing, and freed before the fill step.
export POST_PDN_TCL = $(EMBC_FLOW)/embc_cluster_14/post_pdn.tcl
export PRE_FILLCELL_TCL = $(EMBC_FLOW)/embc_cluster_14/release_islands.tcl
