# Cluster flow settings

export PLATFORM = asap7
export DESIGN_NAME = embc_cluster
export DESIGN_NICKNAME = embc_cluster
export EMBC_FLOW = $(EMBC_ROOT)/flow

# Netlist, constraints and views
# The partitions come in as a hardened block, by the views of the placed bank.
export SYNTH_NETLIST_FILES = $(EMBC_ROOT)/build/embc_cluster/synth/synth.v
export SDC_FILE = $(EMBC_ROOT)/constraints/embc_cluster.sdc
export CHECK_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(EMBC_ROOT)/build/embc_bank/views/embc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(EMBC_ROOT)/build/embc_bank/views/embc_bank_slow.lib
export KEEP_VARS = 1

# Floorplan
# Four partitions of 195.48 x 99.9 um around a spine of 44.064 um and a
# channel of 12.15 um, in a core one row and four sites inside the die.
export DIE_AREA = 0 0 435.456 212.49
export CORE_AREA = 0.216 0.27 435.24 212.22
export FOOTPRINT_TCL = $(EMBC_FLOW)/embc_cluster/pins.tcl
export POST_FLOORPLAN_TCL = $(EMBC_FLOW)/embc_cluster/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(EMBC_FLOW)/embc_cluster/pdn.tcl
export POST_PDN_TCL = $(EMBC_FLOW)/embc_cluster/post_pdn.tcl

# Routing layers, M1 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# Padding comes from the padding script alone, for cells of five or more
# signal pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PLACE_DENSITY_LB_ADDON = 0.15
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SCAN_CHAINS = core_clk 0 30 fab_clk 31 31
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EMBC_FLOW)/common/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(EMBC_FLOW)/common/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(EMBC_FLOW)/common/checks.tcl
export PRE_RESIZE_TCL = $(EMBC_FLOW)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(EMBC_FLOW)/common/padding.tcl
