# 800 MHz low-power revision: the delivered function (the ECO's patched RTL and bench copies) synthesized
# with clock gates chosen by the workload's activity, and laid out again in the outline, pins and grid of
# the 800 MHz block
LP_DIR ?= build/rce_lp
LP_CONFIG := signoff/rce_lp.toml
LP_SETTINGS := flow/settings_lp.tcl
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/rce.v
LP_LAYOUT_DIR := $(LP_DIR)/layout
LP_ROUTED_DEF := $(LP_LAYOUT_DIR)/rce.def
LP_PLACED_DEF := $(LP_LAYOUT_DIR)/10_detail_place.def
LP_SIGNOFF_DIR := $(LP_DIR)/signoff
LP_DESIGN := $(LP_DIR)/design.json

# the workload's activity, dumped from the patched RTL and bench at 1.25 ns
LP_ACTIVITY_DIR := $(LP_DIR)/activity
LP_ACTIVITY := $(LP_ACTIVITY_DIR)/workload.vcd

.PHONY: lp-activity
lp-activity: $(LP_ACTIVITY)

$(LP_ACTIVITY): $(ECO_DIR)/source.done $(ECO_DIR)/bench.done
	mkdir -p $(LP_ACTIVITY_DIR)
	$(POPPY) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) $(addprefix -v ,$(KIT_MODELS)) $(ECO_RTL_FILES) $(MACRO_MODELS) \
		$(ECO_BENCH_FILES) +test=workload --seed 1 -vcd $@ > $(LP_ACTIVITY_DIR)/workload.log 2>&1; \
		$(call bench_verdict,$(LP_ACTIVITY_DIR)/workload.log)

# Synthesis with clock gating. The gates are chosen by the activity of the workload, with a price on
# power beside area, and their hints are written for the equivalence check. The layout sizes the gates.
LP_CLOCK_GATE := ICGx2_ASAP7_75t_L
LP_POWER_WEIGHT := 1
lp_synthesize = set_clock_gating -cells $(LP_CLOCK_GATE); read_activity -scope $(BENCH_TOP)/dut $(LP_ACTIVITY); \
	frozen_synthesize {*}\$$args -power $(LP_POWER_WEIGHT); write_hints $(LP_SYNTH_DIR)/hints

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_NETLIST): $(ECO_DIR)/source.done $(LP_ACTIVITY) $(SYNTH_SDC) tools/synth.tcl tools/lp.mk
	rm -rf $(LP_SYNTH_DIR)
	mkdir -p $(LP_SYNTH_DIR)
	$(call eco_synth_run,$(LP_SYNTH_DIR),$(ECO_RTL_FILES),$(lp_synthesize))
	grep -E '^(Warning|ERROR|Note: \[(FLOW-0(4|63)|SEQ-011))' $(LP_SYNTH_DIR)/synth.log || true
	cat $(LP_SYNTH_DIR)/summary.txt

# the layout stages of the 800 MHz block, on the revision's netlist and settings
lp_layout = $(MAKE) --no-print-directory $(1) LAYOUT_DIR=$(LP_LAYOUT_DIR) LAYOUT_NETLIST=$(LP_SYNTH_NETLIST) \
	LAYOUT_SETTINGS=$(LP_SETTINGS) $(2)

.PHONY: lp-place lp-route lp-gds lp-early lp-check-floorplan lp-macros lp-equiv-placed
lp-place: $(LP_SYNTH_NETLIST)
	$(call lp_layout,place)

lp-route: $(LP_SYNTH_NETLIST)
	$(call lp_layout,route)

lp-gds: $(LP_SYNTH_NETLIST)
	$(call lp_layout,gds)

# power recovery at global routing prices the workload's activity
$(LP_LAYOUT_DIR)/13_global_route.odb: $(LP_ACTIVITY)

# the placed design at the start of the signoff command's checks, as CI runs it
lp-early: lp-place $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) -D lp=$(LP_DIR) -D eco=$(ECO_DIR) -D frozen=$(LAYOUT_DIR) --early $(LP_PLACED_DEF) \
		--out $(LP_SIGNOFF_DIR)/early

# the placed netlist against the patched RTL, with the hints of the clock gates
lp-equiv-placed: lp-place
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(LP_LAYOUT_DIR)/rce_placed.v EQCHECK_DIR=$(LP_DIR)/eqcheck \
		EQCHECK_REMOVE=scan_out RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(LP_SYNTH_DIR) EQCHECK_HINTS=$(LP_SYNTH_DIR)/hints \
		EQCHECK_KEYS=clock_gates=as_enables

# Outline, pins, chains, the clock gates' test enables and the starting utilization: the 46% is that of
# the netlist that fixed the outline, and the revision's netlist may be no larger than the delivered one.
lp_floorplan = GRADE_SETTINGS=$(LP_SETTINGS) $(PYTHON) scripts/check_floorplan.py $(1) --netlist $(LP_SYNTH_NETLIST) \
	--outline-netlist $(SYNTH_NETLIST) --no-larger-than $(ECO_SYNTH_NETLIST)

lp-check-floorplan: lp-place $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	$(call lp_floorplan,$(LP_PLACED_DEF))

# the macros' places and orientations against the 800 MHz frozen layout
LP_DEF_UNDER_CHECK ?= $(LP_ROUTED_DEF)
lp-macros: $(LAYOUT_DIR)/15_finish.odb
	$(PYTHON) scripts/compare_macros.py --reference $(LAYOUT_DIR)/rce.def $(LP_DEF_UNDER_CHECK)

# the design description of the revision: the ECO's, with the revision's flow settings
.PHONY: lp-design lp-signoff lp-signoff-whole
lp-design: $(LP_DESIGN)

$(LP_DESIGN): $(ECO_DESIGN) tools/lp.mk
	mkdir -p $(LP_DIR)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["flow"] = {"config": "$(LP_SETTINGS)", "sdc": ["$(SYNTH_SDC)"]}; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

lp_signoff = $(SIGNOFF) run $(LP_CONFIG) -D lp=$(LP_DIR) -D eco=$(ECO_DIR) -D frozen=$(LAYOUT_DIR)

# what CI runs on the revision: its lock and design description, since its bench is the ECO's
.PHONY: lp-description
lp-description: $(LP_DESIGN)
	$(lp_signoff) --only lock,design --out $(LP_SIGNOFF_DIR)/description

# a group at a time while working: make lp-signoff LP_ONLY=timing
LP_ONLY ?= timing
lp-signoff: $(LP_DESIGN) lp-gds
	$(lp_signoff) -j $(SIGNOFF_CORES) --only $(LP_ONLY) --out $(LP_SIGNOFF_DIR)/$(subst $(comma),_,$(LP_ONLY))

# The revision's whole sign-off and the project's checks on its layout, as make signoff runs them for
# the other configurations. Each check runs even after another has failed.
LP_WHOLE_DIR := $(LP_SIGNOFF_DIR)/whole
LP_GATE_DIR := $(LP_DIR)/gate
LP_PROJECT_CHECKS := lp-check-routed lp-macros lp-slvt-share lp-clock-report lp-reset-path lp-scan-shift lp-reset-xcheck

.PHONY: lp-project-checks lp-check-routed lp-slvt-share lp-clock-report lp-reset-path lp-scan-shift lp-reset-xcheck
lp-signoff-whole: $(LP_DESIGN) lp-gds $(LAYOUT_DIR)/15_finish.odb
	@status=0; \
	$(lp_signoff) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(LP_WHOLE_DIR) || status=1; \
	$(MAKE) --no-print-directory lp-project-checks || status=1; \
	exit $$status

lp-project-checks:
	@status=0; \
	for check in $(LP_PROJECT_CHECKS); do \
		echo "signoff (low power): $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff (low power): $$check failed"; status=1; }; \
	done; \
	exit $$status

lp-check-routed: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	$(call lp_floorplan,$(LP_ROUTED_DEF))

lp-slvt-share:
	$(PYTHON) scripts/slvt_share.py $(LP_LAYOUT_DIR)/rce_routed.v

lp-clock-report:
	$(call lp_layout,clock-report,CLOCK_PARASITICS=$(LP_WHOLE_DIR)/parasitics)

lp-reset-path:
	$(call lp_layout,reset-path,CLOCK_PARASITICS=$(LP_WHOLE_DIR)/parasitics)

lp-scan-shift:
	$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(LP_LAYOUT_DIR)/rce_routed.v \
		SCAN_CHAINS=$(LP_LAYOUT_DIR)/scan_chains.txt BUILD_GATE=$(LP_GATE_DIR)

lp-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck GATE_NETLIST=$(LP_LAYOUT_DIR)/rce_routed.v BUILD_GATE=$(LP_GATE_DIR)

# hand-off views of the revision, by the rules of the delivered design's views
LP_VIEWS_DIR := $(LP_DIR)/views

.PHONY: lp-views lp-layout-picture
lp-views: lp-gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(LP_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(LP_LAYOUT_DIR) VIEWS_SETTINGS=$(LP_SETTINGS)

# the record's picture of the revision's routed layout, units in colours
lp-layout-picture: lp-gds
	$(PICTURE_PYTHON) scripts/layout_picture.py $(LP_ROUTED_DEF) -o runs/low_power.png
