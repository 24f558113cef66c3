# Derivative at MOVES = 2: the delivered function (the ECO's patched RTL) with MOVES = 2 set in a copy of
# the patched top, synthesized and laid out at 800 MHz in an outline of its own
M2_DIR ?= build/rce_moves2
M2_CONFIG := signoff/rce_moves2.toml
M2_SETTINGS := flow/settings_moves2.tcl
M2_RTL_DIR := $(M2_DIR)/source
M2_RTL_FILES = $(addprefix $(M2_RTL_DIR)/,$(RTL_FILES))
M2_SYNTH_DIR := $(M2_DIR)/synth
M2_SYNTH_NETLIST := $(M2_SYNTH_DIR)/rce.v
M2_LAYOUT_DIR := $(M2_DIR)/layout
M2_ROUTED_DEF := $(M2_LAYOUT_DIR)/rce.def
M2_PLACED_DEF := $(M2_LAYOUT_DIR)/10_detail_place.def
M2_SIGNOFF_DIR := $(M2_DIR)/signoff
M2_DESIGN := $(M2_DIR)/design.json

# the derivative's own copy of the patched RTL, so that its coverage and mutants run on it alone
.PHONY: moves2-rtl
moves2-rtl: $(M2_DIR)/source.done

$(M2_DIR)/source.done: $(ECO_DIR)/source.done
	rm -rf $(M2_RTL_DIR)
	mkdir -p $(M2_RTL_DIR)
	cp -r $(ECO_RTL_DIR)/rtl $(M2_RTL_DIR)/rtl
	sed 's/parameter int MOVES = 4/parameter int MOVES = 2/' $(ECO_RTL_DIR)/rtl/rce.sv > $(M2_RTL_DIR)/rtl/rce.sv
	grep -q 'parameter int MOVES = 2' $(M2_RTL_DIR)/rtl/rce.sv
	touch $@

# synthesis of the copy by the delivered script and constraints
.PHONY: moves2-synth
moves2-synth: $(M2_SYNTH_NETLIST)

$(M2_SYNTH_NETLIST): $(M2_DIR)/source.done tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(M2_SYNTH_DIR)
	$(GATESYN) --run-record $(M2_SYNTH_DIR)/run.json tools/synth.tcl $(M2_SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(M2_RTL_FILES) \
		> $(M2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(M2_SYNTH_DIR)/synth.log >&2; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(M2_SYNTH_DIR)/synth.log || true
	cat $(M2_SYNTH_DIR)/summary.txt

# The design description of the derivative: the ECO's, with the derivative's RTL copy, the patched
# bench run with +moves=2 in every run, and the derivative's flow settings.
.PHONY: moves2-design
moves2-design: $(M2_DESIGN)

$(M2_DESIGN): $(ECO_DESIGN) $(M2_DIR)/source.done tools/moves2.mk
	mkdir -p $(M2_DIR)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [f.replace("$(ECO_RTL_DIR)/", "$(M2_RTL_DIR)/", 1) for f in d["files"]]; \
		assert all(f.startswith("$(M2_RTL_DIR)/") for f in d["files"]); \
		d["bench"]["plusargs"] = [p + " +moves=2" for p in d["bench"]["plusargs"]]; \
		d["flow"] = {"config": "$(M2_SETTINGS)", "sdc": ["$(SYNTH_SDC)"]}; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

m2_signoff = $(SIGNOFF) run $(M2_CONFIG) -D moves2=$(M2_DIR) -D eco=$(ECO_DIR)

# what CI runs on the derivative: its lock, design description and the patched bench at MOVES = 2
.PHONY: moves2-function
moves2-function: $(M2_DESIGN)
	$(m2_signoff) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(M2_SIGNOFF_DIR)/function

# the layout stages of the 800 MHz block, on the derivative's netlist and settings
m2_layout = $(MAKE) --no-print-directory $(1) LAYOUT_DIR=$(M2_LAYOUT_DIR) LAYOUT_NETLIST=$(M2_SYNTH_NETLIST) \
	LAYOUT_SETTINGS=$(M2_SETTINGS) $(2)

.PHONY: moves2-place moves2-route moves2-gds moves2-early moves2-equiv-placed moves2-check-floorplan
moves2-place: $(M2_SYNTH_NETLIST)
	$(call m2_layout,place)

moves2-route: $(M2_SYNTH_NETLIST)
	$(call m2_layout,route)

moves2-gds: $(M2_SYNTH_NETLIST)
	$(call m2_layout,gds)

# the placed design at the start of the signoff command's checks, as CI runs it
moves2-early: moves2-place $(M2_DESIGN)
	$(m2_signoff) --early $(M2_PLACED_DEF) --out $(M2_SIGNOFF_DIR)/early

# the placed netlist against the derivative's RTL copy, by the frozen design's equivalence target
moves2-equiv-placed: moves2-place
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(M2_LAYOUT_DIR)/rce_placed.v EQCHECK_DIR=$(M2_DIR)/eqcheck \
		EQCHECK_REMOVE=scan_out RTL_FILES="$(M2_RTL_FILES)" SYNTH_DIR=$(M2_SYNTH_DIR)

# the feed points of the derivative's [power] table, from its grid and the bump origin of its settings
m2_setting = $$(echo 'source flow/settings.tcl; puts $$$(1)' | GRADE_SETTINGS=$(M2_SETTINGS) tclsh)

.PHONY: moves2-bumps
moves2-bumps: moves2-place
	$(PYTHON) scripts/power_bumps.py $(M2_LAYOUT_DIR)/5_grid.def --origin $(call m2_setting,bump_origin)

# outline, macros, pins and their order along each edge against the delivered layout, chains and layers
m2_floorplan = GRADE_SETTINGS=$(M2_SETTINGS) $(PYTHON) scripts/check_floorplan.py $(1) --netlist $(M2_SYNTH_NETLIST) \
	--pin-order $(PLACED_DEF) --pin-order-absent 'axi_*id[4]'

moves2-check-floorplan: moves2-place $(PLACED_NETLIST)
	$(call m2_floorplan,$(M2_PLACED_DEF))

# a group at a time while working: make moves2-signoff M2_ONLY=timing
M2_ONLY ?= timing
.PHONY: moves2-signoff moves2-signoff-whole
moves2-signoff: $(M2_DESIGN) moves2-gds
	$(m2_signoff) -j $(SIGNOFF_CORES) --only $(M2_ONLY) --out $(M2_SIGNOFF_DIR)/$(subst $(comma),_,$(M2_ONLY))

# The derivative's whole sign-off and the project's checks on its layout, as make signoff runs them for
# the other configurations. Each check runs even after another has failed.
M2_WHOLE_DIR := $(M2_SIGNOFF_DIR)/whole
M2_GATE_DIR := $(M2_DIR)/gate
M2_PROJECT_CHECKS := moves2-check-routed moves2-slvt-share moves2-clock-report moves2-reset-path moves2-scan-shift moves2-reset-xcheck

.PHONY: moves2-project-checks moves2-check-routed moves2-slvt-share moves2-clock-report moves2-reset-path moves2-scan-shift moves2-reset-xcheck
moves2-signoff-whole: $(M2_DESIGN) moves2-gds
	@status=0; \
	$(m2_signoff) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(M2_WHOLE_DIR) || status=1; \
	$(MAKE) --no-print-directory moves2-project-checks || status=1; \
	exit $$status

moves2-project-checks:
	@status=0; \
	for check in $(M2_PROJECT_CHECKS); do \
		echo "signoff (MOVES = 2): $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff (MOVES = 2): $$check failed"; status=1; }; \
	done; \
	exit $$status

moves2-check-routed: $(PLACED_NETLIST)
	$(call m2_floorplan,$(M2_ROUTED_DEF))

moves2-slvt-share:
	$(PYTHON) scripts/slvt_share.py $(M2_LAYOUT_DIR)/rce_routed.v

moves2-clock-report:
	$(call m2_layout,clock-report,CLOCK_PARASITICS=$(M2_WHOLE_DIR)/parasitics)

moves2-reset-path:
	$(call m2_layout,reset-path,CLOCK_PARASITICS=$(M2_WHOLE_DIR)/parasitics)

# The gate-level testbenches connect 5-bit AXI IDs by name, so the routed netlist is renamed and
# simulated under a top with those ports. The copy is written again on every call, because a fault
# may have changed the netlist.
M2_GATE_NETLIST := $(M2_GATE_DIR)/rce_moves2_routed.v
M2_GATE_TOP := tests/cases/moves2/rce_gate_top.sv
m2_gate_netlist = mkdir -p $(M2_GATE_DIR) && test -f $(M2_LAYOUT_DIR)/rce_routed.v && \
	sed 's/^module rce (/module rce_moves2 (/' $(M2_LAYOUT_DIR)/rce_routed.v > $(M2_GATE_NETLIST) && \
	grep -q '^module rce_moves2 (' $(M2_GATE_NETLIST)

moves2-scan-shift:
	$(m2_gate_netlist)
	$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(M2_GATE_NETLIST) GATE_WRAPPER=$(M2_GATE_TOP) \
		SCAN_CHAINS=$(M2_LAYOUT_DIR)/scan_chains.txt BUILD_GATE=$(M2_GATE_DIR)

moves2-reset-xcheck:
	$(m2_gate_netlist)
	$(MAKE) --no-print-directory reset-xcheck GATE_NETLIST=$(M2_GATE_NETLIST) GATE_WRAPPER=$(M2_GATE_TOP) BUILD_GATE=$(M2_GATE_DIR)

# hand-off views of the derivative, by the rules of the delivered design's views, with its own abstract
M2_VIEWS_DIR := $(M2_DIR)/views

.PHONY: moves2-views moves2-layout-picture
moves2-views: moves2-gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(M2_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(M2_LAYOUT_DIR) VIEWS_SETTINGS=$(M2_SETTINGS)

# the record's picture of the derivative's routed layout, units in colours
moves2-layout-picture: moves2-gds
	$(PICTURE_PYTHON) scripts/layout_picture.py $(M2_ROUTED_DEF) -o runs/moves2.png
