# layout stages, each run by the router in a session of its own
LAYPNR ?= laypnr
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_STAGES := floorplan macros pins taps grid scan_swap global_place scan_stitch repair detail_place
PLACED_DEF := $(LAYOUT_DIR)/10_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/rce_placed.v

.PHONY: place
place: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(LAYOUT_NETLIST) $(wildcard flow/*.tcl) constraints/rce_func.sdc
	mkdir -p $(LAYOUT_DIR)
	for stage in $(LAYOUT_STAGES); do \
		echo "layout: $$stage"; \
		NETLIST=$(LAYOUT_NETLIST) FUNC_SDC=constraints/rce_func.sdc RESULTS_DIR=$(LAYOUT_DIR) \
			$(LAYPNR) -exit flow/$$stage.tcl > $(LAYOUT_DIR)/$$stage.log 2>&1 \
			|| { tail -30 $(LAYOUT_DIR)/$$stage.log >&2; exit 1; }; \
	done
	# the checks of the placed design run under --no-guess, which also stops at a constraint that matches nothing
	FUNC_SDC=constraints/rce_func.sdc RESULTS_DIR=$(LAYOUT_DIR) \
		$(LAYPNR) --no-guess -exit tools/placed_checks.tcl > $(LAYOUT_DIR)/check_placed.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/check_placed.log >&2; exit 1; }
	grep -E '^(tns|wns)' $(LAYOUT_DIR)/detail_place.log
