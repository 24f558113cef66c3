# functional ECO on the signed-off layout: the patched RTL, its synthesis, the ECO stage and its checks
ECO_DIR ?= build/eco
comma := ,
ECO_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_FROZEN_LAYOUT ?= $(LAYOUT_DIR)
ECO_FROZEN_SYNTH ?= $(SYNTH_DIR)
ECO_RTL_DIR := $(ECO_DIR)/source
ECO_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES))
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_FILES = $(addprefix $(ECO_BENCH_DIR)/,$(BENCH_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rce.v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
SMT_SOLVER ?= z3

# the whole ECO from the frozen layout and synthesis: GDS, record, timing and equivalence
.PHONY: eco
eco: eco-gds eco-instances eco-instances-broken eco-timing eco-eqcheck eco-design

# patched copy of the RTL
.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_DIR)/source.done

$(ECO_DIR)/source.done: $(ECO_PATCH) $(RTL_FILES) $(MACRO_MODELS)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)/rtl
	patch -p1 --batch --forward -d $(ECO_RTL_DIR) < $(ECO_PATCH)
	! find $(ECO_RTL_DIR) -name '*.rej' | grep .
	touch $@

# patched copy of the bench, beside the RTL's, so that a bench change never reruns synthesis
.PHONY: eco-bench
eco-bench: $(ECO_DIR)/bench.done

$(ECO_DIR)/bench.done: $(ECO_TB_PATCH) $(BENCH_FILES)
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	cp -r tb $(ECO_BENCH_DIR)/tb
	patch -p1 --batch --forward -d $(ECO_BENCH_DIR) < $(ECO_TB_PATCH)
	! find $(ECO_BENCH_DIR) -name '*.rej' | grep .
	touch $@

# Synthesis of the copy with the frozen design's script and settings, guided to build each
# operator as the frozen synthesis did (synthesize -like), so that the netlist differs from the
# frozen one only where the RTL does. The choices come from a second run of the frozen synthesis,
# which must give the frozen netlist byte for byte.
ECO_CHOICES := $(ECO_DIR)/frozen_synth/choices.txt
eco_synth_run = $(GATESYN) --run-record $(1)/run.json -e "set argv [list $(1) $(SYNTH_THREADS) $(or $(4),$(SYNTH_SDC)) $(2)]; \
	set argc [llength \$$argv]; rename synthesize frozen_synthesize; proc synthesize {args} { $(3) }; source tools/synth.tcl" \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log >&2; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_CHOICES): $(ECO_FROZEN_SYNTH)/rce.v tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	mkdir -p $(ECO_DIR)/frozen_synth
	$(call eco_synth_run,$(ECO_DIR)/frozen_synth,$(RTL_FILES),frozen_synthesize {*}\$$args; report_choices > $@)
	cmp $(ECO_DIR)/frozen_synth/rce.v $(ECO_FROZEN_SYNTH)/rce.v || \
		{ echo "eco-synth: the frozen synthesis run again differs from $(ECO_FROZEN_SYNTH)/rce.v"; exit 1; }

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/source.done $(ECO_CHOICES)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call eco_synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),frozen_synthesize {*}\$$args -like $(ECO_CHOICES))
	grep -E '^(Warning|ERROR|Note: \[FLOW-0(4|63))' $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/summary.txt

# the ECO stage: the edit plan from the frozen layout and the new netlist, then the router's session
ECO_MACROS := $(call design_key,["macros"])
ECO_PLAN := $(ECO_LAYOUT_DIR)/plan.txt
ECO_ROUTED_DEF := $(ECO_LAYOUT_DIR)/rce.def

.PHONY: eco-plan eco-layout eco-gds
eco-plan: $(ECO_PLAN)

$(ECO_PLAN): $(ECO_SYNTH_NETLIST) $(ECO_FROZEN_LAYOUT)/rce.def scripts/eco_patch.py scripts/eco_prove.py scripts/eco_design.py
	mkdir -p $(ECO_LAYOUT_DIR)
	$(PYTHON) scripts/eco_patch.py --frozen-def $(ECO_FROZEN_LAYOUT)/rce.def --netlist $(ECO_SYNTH_NETLIST) \
		--libraries $(ECO_SYNTH_DIR)/libraries.txt $(addprefix --macro ,$(ECO_MACROS)) --inserted-port 'scan_out\[\d+\]' \
		--solver $(SMT_SOLVER) --plan $@ --report $(ECO_LAYOUT_DIR)/plan_report.txt --proofs $(ECO_LAYOUT_DIR)/proofs.tsv

eco-layout: $(ECO_ROUTED_DEF)

$(ECO_ROUTED_DEF): $(ECO_PLAN) flow/eco.tcl $(STAGE_INPUTS)
	ECO_FROZEN_ODB=$(ECO_FROZEN_LAYOUT)/15_finish.odb ECO_PLAN=$(ECO_PLAN) NETLIST=$(ECO_SYNTH_NETLIST) \
		FUNC_SDC=constraints/rce_func.sdc RESULTS_DIR=$(ECO_LAYOUT_DIR) \
		$(LAYPNR) -exit flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/eco.log >&2; exit 1; }
	grep -E '^(eco:|timing )' $(ECO_LAYOUT_DIR)/eco.log

eco-gds: $(ECO_LAYOUT_DIR)/rce.gds

$(ECO_LAYOUT_DIR)/rce.gds: $(ECO_ROUTED_DEF) scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(ECO_ROUTED_DEF) --top rce --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram.*' -o $@ \
		> $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -30 $(ECO_LAYOUT_DIR)/gds.log >&2; exit 1; }

# instance table of the ECO record and its count against the specification's 3%
ECO_RECORD_DIR := $(ECO_DIR)/record
ECO_CASES := tests/cases/eco_instances

.PHONY: eco-instances eco-instances-broken eco-eqcheck
eco-instances: $(ECO_ROUTED_DEF)
	$(PYTHON) scripts/eco_instances.py --frozen $(ECO_FROZEN_LAYOUT)/rce.def --eco $(ECO_ROUTED_DEF) \
		--out $(ECO_RECORD_DIR)/instances.tsv

# the count must fail on a layout over the limit, a cut-off file and a missing one
eco-instances-broken:
	mkdir -p $(ECO_RECORD_DIR)
	@for eco in $(ECO_CASES)/moved.def $(ECO_CASES)/truncated.def $(ECO_CASES)/missing.def; do \
		if $(PYTHON) scripts/eco_instances.py --frozen $(ECO_CASES)/frozen.def --eco $$eco --out $(ECO_RECORD_DIR)/broken.tsv \
			> $(ECO_RECORD_DIR)/broken.out 2>&1; then \
			cat $(ECO_RECORD_DIR)/broken.out; echo "eco-instances-broken: FAIL the count passed $$eco"; exit 1; fi; \
		grep '^eco-instances: FAIL' $(ECO_RECORD_DIR)/broken.out || { cat $(ECO_RECORD_DIR)/broken.out; exit 1; }; \
	done
	@echo "eco-instances-broken: PASS the count failed on each bad input"

# the routed ECO netlist against the patched RTL, by the frozen design's equivalence target
eco-eqcheck: $(ECO_ROUTED_DEF)
	$(MAKE) eqcheck EQCHECK_NETLIST=$(ECO_LAYOUT_DIR)/rce_routed.v EQCHECK_DIR=$(ECO_DIR)/eqcheck EQCHECK_REMOVE=scan_out \
		RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# the design description of the ECO: the same, with the patched RTL and bench copies
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-design eco-signoff
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(ECO_DIR)/source.done $(ECO_DIR)/bench.done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = ["$(ECO_RTL_DIR)/" + f for f in d["files"]]; \
		d["bench"]["files"] = ["$(ECO_BENCH_DIR)/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

# sign-off of the ECO, a group at a time while working: make eco-signoff ECO_ONLY=timing
ECO_CONFIG := signoff/rce_eco.toml
ECO_ONLY ?= frozen
eco-signoff: $(ECO_DESIGN) $(ECO_LAYOUT_DIR)/rce.gds
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO_DIR) -D frozen=$(ECO_FROZEN_LAYOUT) --only $(ECO_ONLY) \
		--out $(ECO_DIR)/signoff/$(subst $(comma),_,$(ECO_ONLY))

# what CI runs on the ECO: the design description and the patched bench on the patched RTL, no layout
.PHONY: eco-function
eco-function: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO_DIR) -D frozen=$(ECO_FROZEN_LAYOUT) -j $(SIGNOFF_CORES) --only lock,design,bench \
		--out $(ECO_DIR)/signoff/function

# timing before and after, one corner a session, through each instance of the record
ECO_TIMING_CORNERS ?= SS FF
.PHONY: eco-timing
eco-timing: eco-instances
	for corner in $(ECO_TIMING_CORNERS); do \
		for side in frozen eco; do \
			odb=$$( [ $$side = frozen ] && echo $(ECO_FROZEN_LAYOUT)/15_finish.odb || echo $(ECO_LAYOUT_DIR)/rce.odb ); \
			ECO_TIMING_ODB=$$odb ECO_TIMING_CORNER=$$corner ECO_TIMING_INSTANCES=$(ECO_RECORD_DIR)/instances.tsv \
				ECO_TIMING_OUT=$(ECO_RECORD_DIR)/timing_$${side}_$$corner.tsv RESULTS_DIR=$(ECO_LAYOUT_DIR) \
				$(LAYPNR) -exit flow/eco_timing.tcl > $(ECO_RECORD_DIR)/timing_$${side}_$$corner.log 2>&1 \
				|| { tail -20 $(ECO_RECORD_DIR)/timing_$${side}_$$corner.log >&2; exit 1; }; \
		done; \
	done
	$(PYTHON) scripts/eco_timing.py $(foreach corner,$(ECO_TIMING_CORNERS),--before $(corner)=$(ECO_RECORD_DIR)/timing_frozen_$(corner).tsv \
		--after $(corner)=$(ECO_RECORD_DIR)/timing_eco_$(corner).tsv) --instances $(ECO_RECORD_DIR)/instances.tsv \
		--out $(ECO_RECORD_DIR)/timing.tsv

# the workload at MOVES = 2 on the patched copies, as throughput-moves2 does for the frozen design
ECO_MOVES2_DIR := $(ECO_DIR)/moves2
MOVES2_PERIOD_NS ?= 1.25
MOVES2_GOAL_GBPS ?= 48.64

.PHONY: eco-throughput-moves2
eco-throughput-moves2: $(ECO_DIR)/source.done $(ECO_DIR)/bench.done
	mkdir -p $(ECO_MOVES2_DIR)
	sed 's/parameter int MOVES = 4/parameter int MOVES = 2/' $(ECO_RTL_DIR)/rtl/rce.sv > $(ECO_MOVES2_DIR)/rce.sv
	grep -q 'parameter int MOVES = 2' $(ECO_MOVES2_DIR)/rce.sv
	$(POPPY) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) $(addprefix -v ,$(wildcard $(STDCELL_MODELS)/*_RVT_TT_*.v)) \
		$(filter-out $(ECO_RTL_DIR)/rtl/rce.sv,$(ECO_RTL_FILES)) $(ECO_MOVES2_DIR)/rce.sv $(MACRO_MODELS) $(ECO_BENCH_FILES) \
		+test=workload +moves=2 +period_ns=$(MOVES2_PERIOD_NS) > $(ECO_MOVES2_DIR)/workload.log 2>&1 || true
	tail -3 $(ECO_MOVES2_DIR)/workload.log
	grep -E '^FIGURE axi_gbps' $(ECO_MOVES2_DIR)/workload.log > $(ECO_MOVES2_DIR)/figure.txt
	cat $(ECO_MOVES2_DIR)/figure.txt
	awk '{ if ($$3 < $(MOVES2_GOAL_GBPS)) { print "MOVES = 2 reaches", $$3, "GB/s, under the required $(MOVES2_GOAL_GBPS)"; exit 1 } }' \
		$(ECO_MOVES2_DIR)/figure.txt

# The ECO's whole sign-off and the project's checks on the ECO layout, as make signoff runs them
# for the frozen design. Each check runs even after another has failed.
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff/whole
ECO_GATE_DIR := $(ECO_DIR)/gate
ECO_PROJECT_CHECKS := eco-instances eco-instances-broken eco-check-floorplan eco-slvt-share eco-clock-report \
	eco-reset-path eco-scan-shift eco-reset-xcheck

.PHONY: eco-signoff-whole eco-project-checks eco-check-floorplan eco-slvt-share eco-clock-report eco-reset-path eco-scan-shift \
	eco-reset-xcheck
eco-signoff-whole: eco
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO_DIR) -D frozen=$(ECO_FROZEN_LAYOUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
		--out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory eco-project-checks || status=1; \
	exit $$status

eco-project-checks:
	@status=0; \
	for check in $(ECO_PROJECT_CHECKS); do \
		echo "signoff (ECO): $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff (ECO): $$check failed"; status=1; }; \
	done; \
	exit $$status

# the outline, pins and chains of the ECO layout against the settings; utilization from the frozen netlist, which set it
eco-check-floorplan: $(ECO_ROUTED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(ECO_ROUTED_DEF) --netlist $(LAYOUT_NETLIST)

eco-slvt-share: $(ECO_ROUTED_DEF)
	$(PYTHON) scripts/slvt_share.py $(ECO_LAYOUT_DIR)/rce_routed.v

eco-clock-report: $(ECO_ROUTED_DEF)
	$(MAKE) --no-print-directory clock-report ROUTED_DEF=$(ECO_ROUTED_DEF) CLOCK_REPORT_DIR=$(ECO_LAYOUT_DIR)/clock_report \
		CLOCK_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics

eco-reset-path: $(ECO_ROUTED_DEF)
	$(MAKE) --no-print-directory reset-path ROUTED_DEF=$(ECO_ROUTED_DEF) RESET_PATH_DIR=$(ECO_LAYOUT_DIR)/reset_path \
		CLOCK_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics

# the ECO keeps every flop and the chains of the frozen layout
eco-scan-shift: $(ECO_ROUTED_DEF)
	$(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(ECO_LAYOUT_DIR)/rce_routed.v \
		SCAN_CHAINS=$(ECO_FROZEN_LAYOUT)/scan_chains.txt BUILD_GATE=$(ECO_GATE_DIR)

eco-reset-xcheck: $(ECO_ROUTED_DEF)
	$(MAKE) --no-print-directory reset-xcheck GATE_NETLIST=$(ECO_LAYOUT_DIR)/rce_routed.v BUILD_GATE=$(ECO_GATE_DIR)

# hand-off views of the delivered (ECO) design, each Liberty corner in a session of its own, from constraints without driving cells
VIEWS_DIR ?= build/views
VIEWS_LAYOUT_DIR ?= $(ECO_LAYOUT_DIR)
VIEWS_FUNC_SDC ?= constraints/rce_func.sdc
VIEWS_SHIFT_SDC ?= constraints/rce_shift.sdc
VIEWS_SETTINGS ?=
VIEWS_ROUTED_DEF := $(VIEWS_LAYOUT_DIR)/rce.def
VIEW_SDC := $(VIEWS_DIR)/rce_views.sdc

.PHONY: views
views: $(VIEWS_DIR)/rce.gds $(VIEWS_DIR)/rce.def $(VIEWS_DIR)/rce.lef $(VIEWS_DIR)/rce_ss.lib $(VIEWS_DIR)/rce_ff.lib $(VIEWS_DIR)/rce.v \
	$(VIEWS_DIR)/rce.spef $(VIEW_SDC_FILES) views-sdc-check views-sdc-broken

$(VIEW_SDC): $(VIEWS_FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/rce.gds: $(VIEWS_LAYOUT_DIR)/rce.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# the routed DEF, whose die area is the L as a polygon, which the abstract's SIZE cannot give
$(VIEWS_DIR)/rce.def: $(VIEWS_ROUTED_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rce.v: $(VIEWS_ROUTED_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_LAYOUT_DIR)/rce_routed.v $@

# The constraints of each mode and corner as the timer resolves them on the routed design, with the
# reasons of the project's SDC as comments. There is one file a corner, because each port budget
# counts from a register whose clock arrival is nearest the mean at that corner, as sign-off
# times it, and no register is nearest at both.
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rce_$(mode)_$(corner).sdc))
VIEW_CHECK_DIR := $(VIEWS_DIR)/sdc_check
view_session = VIEWS_DIR=$(VIEWS_DIR) RESULTS_DIR=$(VIEWS_LAYOUT_DIR) GRADE_SETTINGS=$(VIEWS_SETTINGS) $(2) $(LAYPNR) -exit $(1) > $(3) 2>&1

# the routed session also records its timing with the project's SDC, which the read-back must equal
$(VIEW_SDC_FILES): $(VIEWS_DIR)/rce_%.sdc: $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_ROUTED_DEF) \
		$(VIEWS_DIR)/rce.spef flow/views.tcl flow/common.tcl scripts/view_sdc.py
	mkdir -p $(VIEW_CHECK_DIR)
	rm -f $(VIEW_CHECK_DIR)/$*_routed.txt
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2 | tr a-z A-Z); \
	$(call view_session,flow/views.tcl,VIEW=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner \
		VIEW_FIGURES=$(VIEW_CHECK_DIR)/$*_routed.txt VIEW_WRITTEN_SDC=$(VIEW_CHECK_DIR)/$*_written.sdc,$(VIEW_CHECK_DIR)/$*_routed.log) \
		|| { tail -30 $(VIEW_CHECK_DIR)/$*_routed.log >&2; exit 1; }; \
	$(PYTHON) scripts/view_sdc.py write --source $$( [ $$mode = func ] && echo $(VIEWS_FUNC_SDC) || echo $(VIEWS_SHIFT_SDC) ) --written $(VIEW_CHECK_DIR)/$*_written.sdc -o $@

# Each SDC read back at its corner on the views' netlist and parasitics alone: the worst setup and
# hold slack must equal the routed session's, no endpoint may be unconstrained, and the same inputs
# must be unread or without input delay.
.PHONY: views-sdc-check views-sdc-broken
views-sdc-check: $(VIEW_SDC_FILES) $(VIEWS_DIR)/rce.v $(VIEWS_DIR)/rce.spef flow/views_check.tcl
	@status=0; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			name=$${mode}_$$corner; read=$(VIEW_CHECK_DIR)/$${name}_read; \
			rm -f $$read.txt; \
			$(call view_session,flow/views_check.tcl,VIEW_SDC=$(VIEWS_DIR)/rce_$$name.sdc \
				VIEW_CORNER=$$(echo $$corner | tr a-z A-Z) VIEW_FIGURES=$$read.txt,$$read.log) || { tail -20 $$read.log >&2; status=1; }; \
			$(PYTHON) scripts/view_sdc.py compare --label "$$mode $$corner" --routed $(VIEW_CHECK_DIR)/$${name}_routed.txt \
				--read $$read.txt || status=1; \
		done; \
	done; \
	exit $$status

# the check must fail on the functional SDC with one output's delays or one input's delays taken out
VIEW_BROKEN_CASES := set_output_delay:cpl_valid set_input_delay:req_valid
views-sdc-broken: views-sdc-check
	@for case in $(VIEW_BROKEN_CASES); do \
		command=$${case%%:*}; port=$${case#*:}; broken=$(VIEW_CHECK_DIR)/broken_$$port; \
		grep -v "^$$command .*\[get_ports {$$port}\]" $(VIEWS_DIR)/rce_func_ss.sdc > $$broken.sdc; \
		test $$(( $$(wc -l < $(VIEWS_DIR)/rce_func_ss.sdc) - $$(wc -l < $$broken.sdc) )) -eq 2 || \
			{ echo "views-sdc-broken: FAIL $$port has not exactly two $$command lines"; exit 1; }; \
		rm -f $$broken.txt; \
		$(call view_session,flow/views_check.tcl,VIEW_SDC=$$broken.sdc VIEW_CORNER=SS VIEW_FIGURES=$$broken.txt,$$broken.log) \
			|| { tail -20 $$broken.log >&2; exit 1; }; \
		if $(PYTHON) scripts/view_sdc.py compare --label "func ss without the $$command of $$port" \
			--routed $(VIEW_CHECK_DIR)/func_ss_routed.txt --read $$broken.txt > $$broken.out; then \
			cat $$broken.out; echo "views-sdc-broken: FAIL the check passed without the $$command of $$port"; exit 1; fi; \
		cat $$broken.out; \
	done
	@echo "views-sdc-broken: PASS the check failed on each SDC with a port delay taken out"

$(VIEWS_DIR)/rce.lef $(VIEWS_DIR)/rce.spef &: $(VIEWS_ROUTED_DEF) flow/views.tcl $(VIEW_SDC)
	VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(VIEW_SDC) RESULTS_DIR=$(VIEWS_LAYOUT_DIR) GRADE_SETTINGS=$(VIEWS_SETTINGS) \
		$(LAYPNR) -exit flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -30 $(VIEWS_DIR)/abstract.log >&2; exit 1; }

$(VIEWS_DIR)/rce_ss.lib $(VIEWS_DIR)/rce_ff.lib: $(VIEWS_DIR)/rce_%.lib: $(VIEWS_ROUTED_DEF) flow/views.tcl $(VIEW_SDC)
	VIEW=liberty VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(VIEW_SDC) RESULTS_DIR=$(VIEWS_LAYOUT_DIR) GRADE_SETTINGS=$(VIEWS_SETTINGS) \
		$(LAYPNR) -exit flow/views.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 || { tail -30 $(VIEWS_DIR)/liberty_$*.log >&2; exit 1; }

