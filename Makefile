# Plateau-RCE: relocation engine, ASAP7, one flat block
include tools/tools.mk
include tools/layout.mk

SIGNOFF ?= signoff
CONFIG := signoff/rce.toml
SIGNOFF_DIR := build/signoff

.PHONY: ci function early check-floorplan pytest model clean

# everything CI runs, in the order that fails soonest
ci: function place equiv-placed early check-floorplan pytest

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/function

.PHONY: equiv-placed
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) equiv-netlist NETLIST_UNDER_CHECK=$(PLACED_NETLIST) STITCHED=1

early: $(PLACED_NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

check-floorplan: $(PLACED_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --netlist $(LAYOUT_NETLIST)

pytest:
	$(PYTHON) -m pytest -q tests

# protocol models, outside CI
model:
	MODEL_BUILD=build/model model/run_models.sh

clean:
	rm -rf build/*
