# Plateau-RCE: relocation engine, ASAP7, one flat block
include tools/tools.mk
include tools/layout.mk
include tools/gate.mk

SIGNOFF ?= signoff
CONFIG := signoff/rce.toml
SIGNOFF_DIR := build/signoff

SIGNOFF_CORES ?= 8

.PHONY: ci function early check-floorplan pytest signoff model clean

# everything CI runs, in the order that fails soonest
ci: function place equiv-placed early check-floorplan pytest

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

.PHONY: equiv-placed
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) equiv-netlist NETLIST_UNDER_CHECK=$(PLACED_NETLIST) STITCHED=1

early: $(PLACED_NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

check-floorplan: $(PLACED_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --netlist $(LAYOUT_NETLIST)

pytest:
	$(PYTHON) -m pytest -q tests

# The whole sign-off: the layout to GDS, the sign-off command, then the project's own checks of what
# it does not measure. Each check runs even after another has failed. From a clean checkout, or after
# make clean, everything is rebuilt.
PROJECT_CHECKS := check-floorplan slvt-share clock-report scan-shift reset-xcheck

signoff: gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# protocol models, outside CI
MODEL_BUILD ?= build/model

model:
	MODEL_BUILD=$(MODEL_BUILD) model/run_models.sh

clean:
	rm -rf build/*
