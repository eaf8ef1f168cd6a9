# Four-state reset simulation

FOURSTATE_SEEDS ?= 1 2 3

.PHONY: fourstate fourstate-eco fourstate-metal fourstate-c14
fourstate:
	@for seed in $(FOURSTATE_SEEDS); do \
	  echo "fourstate: seed $$seed"; \
	  bash tools/fourstate.sh $$seed || exit 1; \
	done

# Release 1.1: the patched copy of the RTL and testbench
fourstate-eco: eco-sources
	@for seed in $(FOURSTATE_SEEDS); do \
	  echo "fourstate: release 1.1, seed $$seed"; \
	  FOURSTATE_DIR=$(BUILD)/fourstate-eco bash tools/fourstate.sh $$seed $(ECO_SOURCES) || exit 1; \
	done

# Release 1.3: the copy with both patch pairs
fourstate-metal: metal-sources
	@for seed in $(FOURSTATE_SEEDS); do \
	  echo "fourstate: release 1.3, seed $$seed"; \
	  FOURSTATE_DIR=$(BUILD)/fourstate-metal bash tools/fourstate.sh $$seed $(METAL_SOURCES) || exit 1; \
	done

# Release 1.4: the copy with the patches of releases 1.1, 1.3 and 1.4
fourstate-c14: c14-sources
	@for seed in $(FOURSTATE_SEEDS); do \
	  echo "fourstate: release 1.4, seed $$seed"; \
	  FOURSTATE_DIR=$(BUILD)/fourstate-c14 bash tools/fourstate.sh $$seed $(C14_SOURCES) || exit 1; \
	done
