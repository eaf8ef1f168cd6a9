# Tool settings

# Synthesis, place and route, and pictures
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Slow-corner cells, LVT and RVT
SLOW_CELL_LIBS = $(foreach vt,L R,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)

# Cells that synthesis may not use
# No scan twin: DFFHQx4, DFFLQx4 and the latches. Scan flops come from the
# scan swap only. The *xp* and *x1p* sizes crowd pins.
SYNTH_DONT_USE_CELLS = DFFHQx4* DFFLQx4* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# synthesize TOP,RTL,SDC,BLOCK_LIBS: gatesyn run into the target's folder
define synthesize
	SYNTH_RTL="$(2)" SYNTH_SDC="$(3)" SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_BLOCK_LIBS="$(4)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) tools/synth.tcl $(1) $(dir $@) 2>&1 | tee $(dir $@)synth.log
endef

# Clock tree limits of laypnr's own
# Without -max_skew laypnr's tree builder spends skew on data paths. The
# register clock slew aim of 60 ps at the slow corner keeps the typical
# corner's clock pins well under sign-off's 60 ps.
PNR_CTS_ARGS = -max_skew 30 -max_sink_slew 60

# Place and route through the OpenROAD flow scripts, run by laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  PNR_CTS_ARGS="$(PNR_CTS_ARGS)"

# pnr_script SCRIPT: a Tcl script in a laypnr session of its own
define pnr_script
	$(PNR_EXE) -threads $(THREADS) -exit $(1)
endef

# picture SCRIPT: a Tcl script in an openroad session that draws
define picture
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash $(1)
endef
