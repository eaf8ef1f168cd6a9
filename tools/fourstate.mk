# Four-state reset simulation

FOURSTATE_SEEDS ?= 1 2 3

.PHONY: fourstate
fourstate:
	@for seed in $(FOURSTATE_SEEDS); do \
	  echo "fourstate: seed $$seed"; \
	  bash tools/fourstate.sh $$seed || exit 1; \
	done
