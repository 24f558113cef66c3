# 900 MHz grade: the delivered function (the ECO's patched RTL and bench copies) synthesized and laid out
# again at a clk period of 1.111 ns, in the outline, pins and grid of the 800 MHz block
GRADE_DIR ?= build/rce_900
GRADE_CONFIG := signoff/rce_900.toml
GRADE_SETTINGS := flow/settings_900.tcl
GRADE_FUNC_SDC := constraints/rce_900_func.sdc
GRADE_SHIFT_SDC := constraints/rce_900_shift.sdc
GRADE_PERIOD_NS := 1.111
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/rce.v
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_ROUTED_DEF := $(GRADE_LAYOUT_DIR)/rce.def
GRADE_SIGNOFF_DIR := $(GRADE_DIR)/signoff
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PLACED_DEF := $(GRADE_LAYOUT_DIR)/10_detail_place.def

# Synthesis at the grade's period, guided to build each operator as the frozen synthesis did. A
# build without that guide came out 11 um2 over the delivered netlist, whose area the grade may
# not exceed in the same outline.
.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_NETLIST): $(ECO_DIR)/source.done $(ECO_CHOICES) $(GRADE_FUNC_SDC) tools/synth.tcl
	mkdir -p $(GRADE_SYNTH_DIR)
	$(call eco_synth_run,$(GRADE_SYNTH_DIR),$(ECO_RTL_FILES),frozen_synthesize {*}\$$args -like $(ECO_CHOICES),$(GRADE_FUNC_SDC))
	grep -E '^(Warning|ERROR|Note: \[FLOW-0(4|63))' $(GRADE_SYNTH_DIR)/synth.log || true
	cat $(GRADE_SYNTH_DIR)/summary.txt

# the layout stages of the 800 MHz block, on the grade's netlist, constraints and settings
grade_layout = $(MAKE) --no-print-directory $(1) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) LAYOUT_NETLIST=$(GRADE_SYNTH_NETLIST) \
	LAYOUT_FUNC_SDC=$(GRADE_FUNC_SDC) LAYOUT_SHIFT_SDC=$(GRADE_SHIFT_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS) $(2)

.PHONY: grade-place grade-route grade-gds grade-early grade-check-floorplan grade-macros
grade-place: $(GRADE_SYNTH_NETLIST)
	$(call grade_layout,place)

grade-route: $(GRADE_SYNTH_NETLIST)
	$(call grade_layout,route)

grade-gds: $(GRADE_SYNTH_NETLIST)
	$(call grade_layout,gds)

# the placed design at the start of the signoff command's checks, as CI runs it
grade-early: grade-place $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) -D grade=$(GRADE_DIR) -D eco=$(ECO_DIR) -D frozen=$(LAYOUT_DIR) --early $(GRADE_PLACED_DEF) \
		--out $(GRADE_SIGNOFF_DIR)/early

# the placed netlist against the patched RTL, by the frozen design's equivalence target
.PHONY: grade-equiv-placed
grade-equiv-placed: grade-place
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(GRADE_LAYOUT_DIR)/rce_placed.v EQCHECK_DIR=$(GRADE_DIR)/eqcheck \
		EQCHECK_REMOVE=scan_out RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(GRADE_SYNTH_DIR)

# outline, pins, chains and starting utilization, from a netlist no larger than the delivered one
grade_floorplan = GRADE_SETTINGS=$(GRADE_SETTINGS) $(PYTHON) scripts/check_floorplan.py $(1) --netlist $(GRADE_SYNTH_NETLIST) \
	--no-larger-than $(ECO_SYNTH_NETLIST)

grade-check-floorplan: grade-place $(ECO_SYNTH_NETLIST)
	$(call grade_floorplan,$(GRADE_PLACED_DEF))

# the macros' places and orientations against the 800 MHz frozen layout
GRADE_DEF_UNDER_CHECK ?= $(GRADE_ROUTED_DEF)
grade-macros: $(LAYOUT_DIR)/15_finish.odb
	$(PYTHON) scripts/compare_macros.py --reference $(LAYOUT_DIR)/rce.def $(GRADE_DEF_UNDER_CHECK)


# the design description of the grade: the ECO's, with the grade's clock period
.PHONY: grade-design grade-function grade-signoff grade-signoff-whole
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) tools/grade.mk
	mkdir -p $(GRADE_DIR)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		clocks = [c for c in d["clocks"] if c["port"] == "clk"]; assert len(clocks) == 1; \
		clocks[0]["period_ns"] = clocks[0]["target_ns"] = $(GRADE_PERIOD_NS); \
		d["flow"] = {"config": "$(GRADE_SETTINGS)", "sdc": ["$(GRADE_FUNC_SDC)"]}; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

grade_signoff = $(SIGNOFF) run $(GRADE_CONFIG) -D grade=$(GRADE_DIR) -D eco=$(ECO_DIR) -D frozen=$(LAYOUT_DIR)

# what CI runs on the grade: its lock, design description and the patched bench at 1.111 ns
grade-function: $(GRADE_DESIGN)
	$(grade_signoff) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(GRADE_SIGNOFF_DIR)/function

# a group at a time while working: make grade-signoff GRADE_ONLY=timing
GRADE_ONLY ?= timing
grade-signoff: $(GRADE_DESIGN) grade-gds
	$(grade_signoff) -j $(SIGNOFF_CORES) --only $(GRADE_ONLY) --out $(GRADE_SIGNOFF_DIR)/$(subst $(comma),_,$(GRADE_ONLY))

# The grade's whole sign-off and the project's checks on its layout, as make signoff runs them for
# the 800 MHz configurations. Each check runs even after another has failed.
GRADE_WHOLE_DIR := $(GRADE_SIGNOFF_DIR)/whole
GRADE_GATE_DIR := $(GRADE_DIR)/gate
GRADE_PROJECT_CHECKS := grade-check-routed grade-macros grade-slvt-share grade-clock-report grade-reset-path grade-scan-shift grade-reset-xcheck

.PHONY: grade-project-checks grade-check-routed grade-slvt-share grade-clock-report grade-reset-path grade-scan-shift grade-reset-xcheck
grade-signoff-whole: $(GRADE_DESIGN) grade-gds $(LAYOUT_DIR)/15_finish.odb
	@status=0; \
	$(grade_signoff) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(GRADE_WHOLE_DIR) || status=1; \
	$(MAKE) --no-print-directory grade-project-checks || status=1; \
	exit $$status

grade-project-checks:
	@status=0; \
	for check in $(GRADE_PROJECT_CHECKS); do \
		echo "signoff (900 MHz): $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff (900 MHz): $$check failed"; status=1; }; \
	done; \
	exit $$status

grade-check-routed: $(ECO_SYNTH_NETLIST)
	$(call grade_floorplan,$(GRADE_ROUTED_DEF))

grade-slvt-share:
	$(PYTHON) scripts/slvt_share.py $(GRADE_LAYOUT_DIR)/rce_routed.v

grade-clock-report:
	$(call grade_layout,clock-report,CLOCK_PARASITICS=$(GRADE_WHOLE_DIR)/parasitics \
		CLOCK_MODES="func=$(GRADE_FUNC_SDC) shift=$(GRADE_SHIFT_SDC)")

grade-reset-path:
	$(call grade_layout,reset-path,CLOCK_PARASITICS=$(GRADE_WHOLE_DIR)/parasitics)

grade-scan-shift:
	$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(GRADE_LAYOUT_DIR)/rce_routed.v \
		SCAN_CHAINS=$(GRADE_LAYOUT_DIR)/scan_chains.txt BUILD_GATE=$(GRADE_GATE_DIR)

grade-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck GATE_NETLIST=$(GRADE_LAYOUT_DIR)/rce_routed.v BUILD_GATE=$(GRADE_GATE_DIR)

# hand-off views of the grade, by the rules of the delivered design's views
GRADE_VIEWS_DIR := $(GRADE_DIR)/views

.PHONY: grade-views
grade-views: grade-gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
		VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC) VIEWS_SETTINGS=$(GRADE_SETTINGS)

# the record's picture of the grade's routed layout, units in colours
.PHONY: grade-layout-picture
grade-layout-picture: grade-gds
	$(PICTURE_PYTHON) scripts/layout_picture.py $(GRADE_ROUTED_DEF) -o runs/grade_900.png

# the workload at MOVES = 2 on the patched copies at the grade's period, against 95% of its two channels
GRADE_MOVES2_GOAL_GBPS ?= 54.73

.PHONY: grade-throughput-moves2
grade-throughput-moves2:
	$(MAKE) --no-print-directory eco-throughput-moves2 ECO_MOVES2_DIR=$(GRADE_DIR)/moves2 MOVES2_PERIOD_NS=$(GRADE_PERIOD_NS) \
		MOVES2_GOAL_GBPS=$(GRADE_MOVES2_GOAL_GBPS)
