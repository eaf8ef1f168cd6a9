# Equivalence of the placed bank with its source

EQUIV_EXE ?= eqcheck
BANK_EQUIV = $(BUILD)/ci_checks/equiv/embc_bank

# Libraries as one list of the job file
equiv_comma := ,
equiv_space := $(subst ,, )
BANK_EQUIV_LIBS = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(SLOW_CELL_LIBS) $(BANK_MEMORY_LIBS)))]

.PHONY: bank-equiv

# Prove the placed bank netlist equal to its RTL
# The netlist is written from the placed database with the scan flops in and
# the scan outputs taken off, as they are from the reference. eqcheck refuses
# a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below.
bank-equiv: bank-place
	rm -rf $(BANK_EQUIV)
	mkdir -p $(BANK_EQUIV)/in
	ODB=$(call results,embc_bank)/3_place.odb NETLIST=$(BANK_EQUIV)/in/net.v \
	  REMOVE_PORTS='scan_out*' PHYSICAL_CELLS='TAPCELL*' \
	  $(call pnr_script,tools/equiv_netlist.tcl) 2>&1 | tee $(BANK_EQUIV)/netlist.log
	$(SYNTH_EXE) ref --top embc_bank $(foreach library,$(SLOW_CELL_LIBS) $(BANK_MEMORY_LIBS),--lib $(library)) \
	  --remove-port scan_out --findings $(BANK_EQUIV)/in/ref.findings --threads $(THREADS) \
	  -o $(BANK_EQUIV)/in/ref.v $(BANK_RTL) 2>&1 | tee $(BANK_EQUIV)/ref.log
	cp -r $(BUILD)/embc_bank/synth/stages $(BANK_EQUIV)/in/stages
	{ cat tools/equiv_bank.yaml; echo "liberty_files: $(BANK_EQUIV_LIBS)"; echo "threads: $(THREADS)"; } > $(BANK_EQUIV)/job.yaml
	cd -P $(BANK_EQUIV) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log

# Equivalence of the ECO's routed cluster with the patched RTL
# The banks are hardened blocks, compared at their pins by their Liberty
# view. The stages of the patched RTL's synthesis guide the matching.
ECO_EQUIV = $(BUILD)/embc_cluster_eco/equiv
ECO_EQUIV_LIBS = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(SLOW_CELL_LIBS) $(CLUSTER_MEMORY_LIBS) $(BANK_SLOW_VIEW)))]

ECO_EQUIV_ODB ?= $(ECO_RESULTS)/6_final.odb

.PHONY: eco-equiv eco-equiv-bad
eco-equiv: $(ECO_FINAL)/embc_cluster.def $(ECO_BUILD)/synth/synth.v
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	ODB=$(ECO_EQUIV_ODB) NETLIST=$(ECO_EQUIV)/in/net.v \
	  REMOVE_PORTS='scan_out*' PHYSICAL_CELLS='TAPCELL* FILLER* DECAP*' \
	  $(call pnr_script,tools/equiv_netlist.tcl) 2>&1 | tee $(ECO_EQUIV)/netlist.log
	$(if $(ECO_EQUIV_EDIT),cp $(ECO_EQUIV)/in/net.v $(ECO_EQUIV)/net.v.orig && sed -i -f $(ECO_EQUIV_EDIT) $(ECO_EQUIV)/in/net.v \
	  && ! cmp -s $(ECO_EQUIV)/net.v.orig $(ECO_EQUIV)/in/net.v)
	$(SYNTH_EXE) ref --top embc_cluster $(foreach library,$(SLOW_CELL_LIBS) $(CLUSTER_MEMORY_LIBS) $(BANK_SLOW_VIEW),--lib $(library)) \
	  --remove-port scan_out --findings $(ECO_EQUIV)/in/ref.findings --threads $(THREADS) \
	  -o $(ECO_EQUIV)/in/ref.v $(ECO_CLUSTER_RTL) 2>&1 | tee $(ECO_EQUIV)/ref.log
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQUIV)/in/stages
	{ cat tools/equiv_cluster_eco.yaml; echo "liberty_files: $(ECO_EQUIV_LIBS)"; echo "threads: $(THREADS)"; } > $(ECO_EQUIV)/job.yaml
	cd -P $(ECO_EQUIV) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log

# A netlist with one ECO pin moved must fail
# The edit in tests/cases joins irq_level's D to HALVE_DONE without its
# enable. eqcheck exits 1 on a proven difference; any other end is no answer.
eco-equiv-bad:
	@status=0; $(MAKE) --no-print-directory eco-equiv ECO_EQUIV=$(BUILD)/embc_cluster_eco/equiv_bad \
	  ECO_EQUIV_EDIT=tests/cases/eco_equiv_bad.sed > $(BUILD)/embc_cluster_eco/equiv_bad.log 2>&1 || status=$$?; \
	grep -m1 "Verdict" $(BUILD)/embc_cluster_eco/equiv_bad/run.log | cut -c1-160; \
	if [ $$status -ne 0 ] && grep -q "Verdict: NOT-EQUIVALENT" $(BUILD)/embc_cluster_eco/equiv_bad/run.log; then \
	  echo "eco-equiv-bad: PASS the edited netlist differs from the patched RTL"; \
	else \
	  echo "eco-equiv-bad: FAIL no difference was proven (make status $$status)"; exit 1; \
	fi
