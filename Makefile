# Plateau-RCE: relocation engine, ASAP7, one flat block
include tools/tools.mk
include tools/layout.mk
include tools/gate.mk
include tools/eco.mk
include tools/grade.mk
include tools/lp.mk
include tools/moves2.mk
include tools/orders.mk

SIGNOFF ?= signoff
CONFIG := signoff/rce.toml
SIGNOFF_DIR := build/signoff

SIGNOFF_CORES ?= 8

.PHONY: ci function early check-floorplan pytest signoff model clean eco-record layout-picture

# Everything CI runs. The inputs that the configurations share are built first, then each
# configuration's part runs in order, side by side with the others, each tool at its own pinned
# thread count, and the project's tests last. The derivative's floorplan check waits for the
# delivered placement, whose pin order it compares.
CI_PARTS := ci-delivered ci-grade ci-low-power ci-moves2
ci: ci-inputs
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) --output-sync=recurse $(CI_PARTS)
	$(MAKE) --no-print-directory moves2-check-floorplan
	$(MAKE) --no-print-directory pytest

.PHONY: ci-inputs $(CI_PARTS)
ci-inputs: $(ECO_DIR)/source.done $(ECO_DIR)/bench.done $(ECO_DESIGN) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	$(M2_DIR)/source.done $(M2_DESIGN) $(M2_SYNTH_NETLIST)

ci-delivered:
	$(MAKE) --no-print-directory -j 1 function eco-function place equiv-placed early check-floorplan

ci-grade:
	$(MAKE) --no-print-directory -j 1 grade-function grade-place grade-equiv-placed grade-early grade-check-floorplan

ci-low-power:
	$(MAKE) --no-print-directory -j 1 lp-description lp-place lp-equiv-placed lp-early lp-check-floorplan

ci-moves2:
	$(MAKE) --no-print-directory -j 1 moves2-function moves2-place moves2-equiv-placed moves2-early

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

# The whole sign-off of the five configurations: the frozen design to GDS, the sign-off command and
# the project's own checks of what it does not measure; then the ECO on that layout to GDS, its
# sign-off and the same checks on it; then the 900 MHz grade from the patched copies to GDS, its
# sign-off and its checks; the low-power revision from the patched copies with clock gates, its
# sign-off and its checks; and last the MOVES = 2 derivative from its own copy in its own outline,
# its sign-off and its checks. Each check runs even after another has failed, and the target fails
# if any configuration fails. From a clean checkout, or after make clean, everything is rebuilt.
PROJECT_CHECKS := check-floorplan slvt-share clock-report reset-path scan-shift reset-xcheck

signoff: gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: the ECO"; \
	$(MAKE) --no-print-directory eco-signoff-whole || { echo "signoff: the ECO failed"; status=1; }; \
	echo "signoff: the 900 MHz grade"; \
	$(MAKE) --no-print-directory grade-signoff-whole || { echo "signoff: the 900 MHz grade failed"; status=1; }; \
	echo "signoff: the low-power revision"; \
	$(MAKE) --no-print-directory lp-signoff-whole || { echo "signoff: the low-power revision failed"; status=1; }; \
	echo "signoff: the MOVES = 2 derivative"; \
	$(MAKE) --no-print-directory moves2-signoff-whole || { echo "signoff: the MOVES = 2 derivative failed"; status=1; }; \
	exit $$status

# protocol models, outside CI
MODEL_BUILD ?= build/model

model:
	MODEL_BUILD=$(MODEL_BUILD) model/run_models.sh

clean:
	rm -rf build/*

# the ECO record's instance table, committed under runs/ with the run's name: make eco-record ECO_RUN="run 17"
ECO_RUN ?= the latest run
eco-record: eco-timing
	$(PYTHON) scripts/eco_record.py --instances $(ECO_DIR)/record/instances.tsv --timing $(ECO_DIR)/record/timing.tsv \
		--run "$(ECO_RUN)" --out runs/eco_instances.rst

# the README's picture of the delivered design: units in colours, the ECO's cells in black
PICTURE_PYTHON ?= $(PYTHON_EXE)
layout-picture: $(ECO_ROUTED_DEF)
	$(PICTURE_PYTHON) scripts/layout_picture.py $(ECO_ROUTED_DEF) --mark $(ECO_DIR)/record/instances.tsv -o doc/layout.png
