# layout stages, each run by the router in a session of its own
LAYPNR ?= laypnr
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
# a speed grade gives its own constraints and a settings file read over flow/settings.tcl
LAYOUT_FUNC_SDC ?= constraints/rce_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/rce_shift.sdc
LAYOUT_SETTINGS ?=
layout_env = NETLIST=$(LAYOUT_NETLIST) FUNC_SDC=$(LAYOUT_FUNC_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) GRADE_SETTINGS=$(LAYOUT_SETTINGS) \
	RESULTS_DIR=$(LAYOUT_DIR)
LAYOUT_STAGES := floorplan macros pins taps grid scan_swap global_place scan_stitch repair detail_place
PLACED_DEF := $(LAYOUT_DIR)/10_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/rce_placed.v

.PHONY: place
place: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(LAYOUT_NETLIST) $(addprefix flow/,$(addsuffix .tcl,$(LAYOUT_STAGES) common settings check_placed regions)) \
		$(LAYOUT_FUNC_SDC) $(LAYOUT_SETTINGS) tools/placed_checks.tcl
	mkdir -p $(LAYOUT_DIR)
	for stage in $(LAYOUT_STAGES); do \
		echo "layout: $$stage"; \
		$(layout_env) $(LAYPNR) -exit flow/$$stage.tcl > $(LAYOUT_DIR)/$$stage.log 2>&1 \
			|| { tail -30 $(LAYOUT_DIR)/$$stage.log >&2; exit 1; }; \
	done
	# the checks of the placed design run under --no-guess, which also stops at a constraint that matches nothing
	$(layout_env) $(LAYPNR) --no-guess -exit tools/placed_checks.tcl > $(LAYOUT_DIR)/check_placed.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/check_placed.log >&2; exit 1; }
	grep -E '^(tns|wns)' $(LAYOUT_DIR)/detail_place.log

# routing stages from the placed database, each saving its .odb and .def; make restarts from the
# stage whose script, settings or input changed
ROUTE_STAGES := spares cts global_route detail_route finish
ROUTED_DEF := $(LAYOUT_DIR)/rce.def
LAYOUT_GDS := $(LAYOUT_DIR)/rce.gds
STAGE_INPUTS := flow/common.tcl flow/settings.tcl tools/routed_repair.tcl tools/power_test.tcl $(LAYOUT_FUNC_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_SETTINGS)

define route_stage
$(LAYOUT_DIR)/$(3)_$(2).odb: $(1) flow/$(2).tcl $(STAGE_INPUTS)
	@echo "layout: $(2)"
	$(layout_env) $(LAYPNR) -exit flow/$(2).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/$(2).log >&2; exit 1; }
	grep -E '^timing ' $(LAYOUT_DIR)/$(2).log || true
endef
$(eval $(call route_stage,$(PLACED_NETLIST),spares,11))
$(eval $(call route_stage,$(LAYOUT_DIR)/11_spares.odb,cts,12))
$(eval $(call route_stage,$(LAYOUT_DIR)/12_cts.odb,global_route,13))
$(eval $(call route_stage,$(LAYOUT_DIR)/13_global_route.odb,detail_route,14))
$(eval $(call route_stage,$(LAYOUT_DIR)/14_detail_route.odb,finish,15))
$(LAYOUT_DIR)/12_cts.odb: flow/scan_leaves.tcl flow/clock_gates.tcl

$(ROUTED_DEF): $(LAYOUT_DIR)/15_finish.odb

.PHONY: route gds
route: $(LAYOUT_DIR)/15_finish.odb

# the kit's cells and the macros' layouts merged under the routed DEF; the macros have no GDS in
# the kit, so their cells stay empty as in the stock flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(LAYOUT_GDS)

$(LAYOUT_GDS): $(LAYOUT_DIR)/15_finish.odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(ROUTED_DEF) --top rce --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram.*' -o $@ \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -30 $(LAYOUT_DIR)/gds.log >&2; exit 1; }

# project checks on the final layout: clocks on the parasitics that sign-off extracted
CLOCK_REPORT_DIR ?= $(LAYOUT_DIR)/clock_report
CLOCK_TIMER ?= $(LAYPNR) -exit
CLOCK_PARASITICS ?= build/signoff/rce/parasitics
CLOCK_CORNERS ?= SS FF TT
CLOCK_MODES ?= func=constraints/rce_func.sdc shift=constraints/rce_shift.sdc

.PHONY: clock-report slvt-share
clock-report: $(LAYOUT_DIR)/15_finish.odb
	CLOCK_TIMER="$(CLOCK_TIMER)" $(PYTHON) scripts/clock_report.py --def $(ROUTED_DEF) --out $(CLOCK_REPORT_DIR) \
		$(foreach corner,$(CLOCK_CORNERS),--corner $(corner)=$(CLOCK_PARASITICS)/$(corner).spef) \
		$(addprefix --mode ,$(CLOCK_MODES))

slvt-share: $(LAYOUT_DIR)/15_finish.odb
	$(PYTHON) scripts/slvt_share.py $(LAYOUT_DIR)/rce_routed.v

# the fall of each reset at the outputs that it masks, through the synchronizers' clears, which
# sign-off does not time; the bound is the specification's
RESET_PATH_MAX_NS ?= 1.0
RESET_PATH_DIR ?= $(LAYOUT_DIR)/reset_path

.PHONY: reset-path
reset-path: $(LAYOUT_DIR)/15_finish.odb
	RESET_TIMER="$(LAYPNR) -exit" $(PYTHON) scripts/reset_path.py --def $(ROUTED_DEF) --sdc $(LAYOUT_FUNC_SDC) \
		--spef $(CLOCK_PARASITICS)/SS.spef --max-ns $(RESET_PATH_MAX_NS) --out $(RESET_PATH_DIR)
