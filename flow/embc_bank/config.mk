# Bank partition flow settings

export PLATFORM = asap7
export DESIGN_NAME = embc_bank
export DESIGN_NICKNAME = embc_bank
export EMBC_FLOW = $(EMBC_ROOT)/flow

# Netlist, constraints and views
export SYNTH_NETLIST_FILES = $(EMBC_ROOT)/build/embc_bank/synth/synth.v
export SDC_FILE = $(EMBC_ROOT)/constraints/embc_bank.sdc
export CHECK_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export KEEP_VARS = 1

# Floorplan
# 368 rows of 3722 sites: 56% of the core for 23,000 cells after the scan
# swap, their taps and 7,014 um2 of memories. That is seven sites more than
# 56% alone asks, so that the cluster's first M7 strap beside each
# partition's pin edge stands 0.8 to 1.0 um into the spine. The top's M6
# straps start at that M7 strap, and at 0.1 to 0.15 um from the edge their
# ends and vias left 72 to 93 shorts and spacing faults with the pins' M6
# wires.
export DIE_AREA = 0 0 201.42 99.9
export CORE_AREA = 0.216 0.27 201.204 99.63
export FOOTPRINT_TCL = $(EMBC_FLOW)/embc_bank/pins.tcl
export POST_FLOORPLAN_TCL = $(EMBC_FLOW)/embc_bank/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(EMBC_FLOW)/embc_bank/pdn.tcl

# Routing layers, M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# Placement
# Padding comes from the padding script alone, for cells of five or more
# signal pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PLACE_DENSITY_LB_ADDON = 0.15
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SCAN_CHAINS = core_clk 0 15
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EMBC_FLOW)/common/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(EMBC_FLOW)/common/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(EMBC_FLOW)/common/checks.tcl
export PRE_RESIZE_TCL = $(EMBC_FLOW)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(EMBC_FLOW)/common/padding.tcl

# Corners from the clock tree on
# Both corners carry the memories' typical views, which are the only ones.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# LVT buffers keep the insertion delay short. The tool settings add the tree
# builder's own limits on skew and register clock slew.
export CTS_ARGS = -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(EMBC_FLOW)/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EMBC_FLOW)/common/post_cts.tcl
export EMBC_SDC = $(EMBC_ROOT)/constraints/embc_bank.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(EMBC_FLOW)/common/padding.tcl
export POST_DETAIL_ROUTE_TCL = $(EMBC_FLOW)/common/clock_layer_eco.tcl

# Final database and GDS
# The register file has no layout of its own in the platform.
export GDS_ALLOW_EMPTY = fake.*
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
