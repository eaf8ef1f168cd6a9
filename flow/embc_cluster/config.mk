# Cluster flow settings

export PLATFORM = asap7
export DESIGN_NAME = embc_cluster
export DESIGN_NICKNAME = embc_cluster
export EMBC_FLOW = $(EMBC_ROOT)/flow

# Netlist, constraints and views
# The partitions come in as a hardened block, by the bank's views.
export SYNTH_NETLIST_FILES = $(EMBC_ROOT)/build/embc_cluster/synth/synth.v
export SDC_FILE = $(EMBC_ROOT)/constraints/embc_cluster.sdc
export CHECK_SDC_FILE = $(SDC_FILE)
# The core reset is asynchronous and bounded by set_max_delay alone.
export ASYNC_INPUTS = core_rst_n
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(EMBC_ROOT)/build/embc_bank/views/embc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(EMBC_ROOT)/build/embc_bank/views/embc_bank_slow.lib
export KEEP_VARS = 1

# Floorplan
# Four partitions of 201.42 x 99.9 um around a spine of 64.8 um and a
# channel of 11.84 um, in a core one row and four sites inside the die. The
# partitions stand on 0.192 um steps, which keep their pins on the top's
# tracks, so the channel is the widest such step under 12 um. The
# top's 8,700 um2 of cells, padding included, filled the rows of a 44 um spine
# to 80%; at 64.8 um they fill 58%, which leaves room for the clock tree and
# about 12,000 hold buffers.
export DIE_AREA = 0 0 468.072 212.49
export CORE_AREA = 0.216 0.27 467.856 212.22
export FOOTPRINT_TCL = $(EMBC_FLOW)/embc_cluster/pins.tcl
export POST_FLOORPLAN_TCL = $(EMBC_FLOW)/embc_cluster/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The macro step's own halos, up to 4.9 um round each macro, took most of the
# channel and a fifth of the spine from the cells, which then filled the rest
# to 93%. The rows' halo alone keeps them off the macros.
export MACRO_PLACE_HALO = 1 1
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
export POST_GLOBAL_PLACE_TCL = $(EMBC_FLOW)/embc_cluster/post_global_place.tcl
export PRE_RESIZE_TCL = $(EMBC_FLOW)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(EMBC_FLOW)/common/padding.tcl

# Corners from the clock tree on
# Each corner carries the partition's own view of that corner; the sketch
# memories have a typical view only.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(EMBC_ROOT)/build/embc_bank/views/embc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(EMBC_ROOT)/build/embc_bank/views/embc_bank_fast.lib
export HOLD_SLACK_MARGIN = 10
# Inputs on the core clock take 25 ps more for hold, for timing across the
# hierarchy (post_cts.tcl).
export PORT_HOLD_MARGIN = 25
# The scan inputs stay out: one of them is on the fabric clock, and a core
# clock input delay put on it left its hold unrepaired.
export PORT_HOLD_INPUTS = lkp_valid lkp_data* sum_ready axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast inv_valid inv_key*
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The partition clock pins are sinks with the insertion delay of their views,
# so the tree reaches them early by that much. The trunk has no wide-spacing
# rule: on M7 such a wire fits only the middle track between two kept ones,
# and the router then jogged trunks down to M5.
export CTS_ARGS = -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -apply_ndr none $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(EMBC_FLOW)/embc_cluster/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EMBC_FLOW)/common/post_cts.tcl
export EMBC_SDC = $(EMBC_ROOT)/constraints/embc_cluster.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(EMBC_FLOW)/embc_cluster/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(EMBC_FLOW)/common/clock_layer_eco.tcl

# Final database and GDS
# The partitions' layout comes from their own GDS; the memories have none.
export ADDITIONAL_GDS = $(EMBC_ROOT)/build/embc_bank/final/embc_bank.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(EMBC_FLOW)/embc_cluster/final_report.tcl
