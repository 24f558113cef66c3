# synthesis, equivalence and simulation commands, for inclusion in the top Makefile
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
PYTHON ?= python3

design_key = $(shell $(PYTHON) -c 'import json; v = json.load(open("design.json"))$(1); print(*(v if isinstance(v, list) else [v]))' 2>/dev/null)
RTL_FILES ?= $(call design_key,["files"])
BENCH_TOP ?= $(call design_key,["bench"]["top"])
BENCH_FILES ?= $(call design_key,["bench"]["files"])
MACRO_MODELS ?= $(wildcard rtl/macros/*.sv)

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rce.v
SYNTH_SDC ?= constraints/rce_func.sdc
SYNTH_THREADS ?= 8

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files" >&2; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

# equivalence of a netlist with the RTL, macros compared at their pins
# a netlist with stitched chains needs EQCHECK_REMOVE = scan_out
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR ?= build/eqcheck
EQCHECK_REMOVE ?=
EQCHECK_THREADS ?= 4
# the folder of stages or hints that guides the proof, and job keys that the hints ask for
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_KEYS ?=

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top rce $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) $(addprefix --remove-port ,$(EQCHECK_REMOVE)) \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --work $(EQCHECK_DIR) --reference $(EQCHECK_DIR)/in/ref.v --netlist $(EQCHECK_NETLIST) \
		--libraries $(SYNTH_DIR)/libraries.txt --stages $(EQCHECK_HINTS) --clock clk --clock reg_clk --constant scan_en=0 \
		--threads $(EQCHECK_THREADS) $(addprefix --remove-port ,$(EQCHECK_REMOVE)) $(addprefix --key ,$(EQCHECK_KEYS))
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

# simulation
# the clock gate cell comes from the kit's own models; gatesyn writes the rest from the Liberty
SIM_PLUSARGS ?= +test=workload
SIM_SEED ?= 1
SIM_THREADS ?= 4
# the clock gate and the reset bypass select are kit cells in the RTL
KIT_MODELS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v)
CELL_MODELS ?= $(SYNTH_DIR)/cells.v

SIM_DIR ?= build/sim

# the bench stops with BENCH FAIL and no error status after 30 errors, so the verdict line decides
define bench_verdict
status=$$?; tail -4 $(1); \
test $$status -eq 0 && tail -1 $(1) | grep -q '^BENCH PASS' || { echo "bench failed, see $(1)"; exit 1; }
endef

.PHONY: sim-rtl sim-gates
sim-rtl:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) \
		$(SIM_PLUSARGS) --seed $(SIM_SEED) > $(SIM_DIR)/rtl.log 2>&1; $(call bench_verdict,$(SIM_DIR)/rtl.log)

$(CELL_MODELS): $(SYNTH_NETLIST)
	$(GATESYN) models $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) -o $@

sim-gates: $(SYNTH_NETLIST) $(CELL_MODELS)
	mkdir -p $(SIM_DIR)
	$(POPPY) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) -nospecify $(CELL_MODELS) $(addprefix -v ,$(KIT_MODELS)) $(SYNTH_NETLIST) \
		$(MACRO_MODELS) $(BENCH_FILES) $(SIM_PLUSARGS) --seed $(SIM_SEED) > $(SIM_DIR)/gates.log 2>&1; $(call bench_verdict,$(SIM_DIR)/gates.log)

# the placed netlist, whose chains are stitched, without naming the tool outside this folder
.PHONY: equiv-netlist
equiv-netlist:
	$(MAKE) eqcheck EQCHECK_NETLIST=$(NETLIST_UNDER_CHECK) EQCHECK_DIR=build/eqcheck/placed $(if $(STITCHED),EQCHECK_REMOVE=scan_out)

# the workload at MOVES = 2, from a copy of the top with that default, since the bench never overrides parameters
MOVES2_DIR ?= build/moves2
STDCELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: throughput-moves2
throughput-moves2:
	mkdir -p $(MOVES2_DIR)
	sed 's/parameter int MOVES = 4/parameter int MOVES = 2/' rtl/rce.sv > $(MOVES2_DIR)/rce.sv
	grep -q 'parameter int MOVES = 2' $(MOVES2_DIR)/rce.sv
	$(POPPY) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) $(addprefix -v ,$(wildcard $(STDCELL_MODELS)/*_RVT_TT_*.v)) \
		$(filter-out rtl/rce.sv,$(RTL_FILES)) $(MOVES2_DIR)/rce.sv $(MACRO_MODELS) $(BENCH_FILES) \
		+test=workload +moves=2 +period_ns=1.25 > $(MOVES2_DIR)/workload.log 2>&1 || true
	tail -3 $(MOVES2_DIR)/workload.log
	grep -E '^FIGURE axi_gbps' $(MOVES2_DIR)/workload.log > $(MOVES2_DIR)/figure.txt
	cat $(MOVES2_DIR)/figure.txt
	awk '{ if ($$3 < 48.64) { print "MOVES = 2 reaches", $$3, "GB/s, under the required 48.64"; exit 1 } }' $(MOVES2_DIR)/figure.txt

# where the cycles of a move go at MOVES = 2, from copies of the slot and the lookup contexts with phase counters
.PHONY: phases-moves2
phases-moves2:
	mkdir -p $(MOVES2_DIR)/phases
	sed 's/parameter int MOVES = 4/parameter int MOVES = 2/' rtl/rce.sv > $(MOVES2_DIR)/phases/rce.sv
	grep -q 'parameter int MOVES = 2' $(MOVES2_DIR)/phases/rce.sv
	$(PYTHON) scripts/phase_probe.py instrument --slot rtl/rce_slot.sv --lookup rtl/rce_lookup.sv --out $(MOVES2_DIR)/phases
	$(POPPY) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) $(addprefix -v ,$(wildcard $(STDCELL_MODELS)/*_RVT_TT_*.v)) \
		$(filter-out rtl/rce.sv rtl/rce_slot.sv rtl/rce_lookup.sv,$(RTL_FILES)) \
		$(addprefix $(MOVES2_DIR)/phases/,rce.sv rce_slot.sv rce_lookup.sv) \
		$(MACRO_MODELS) $(BENCH_FILES) +test=workload +moves=2 +period_ns=1.25 $(PHASE_PLUSARGS) > $(MOVES2_DIR)/phases/workload.log 2>&1
	grep -E '^FIGURE axi_gbps' $(MOVES2_DIR)/phases/workload.log
	$(PYTHON) scripts/phase_probe.py summarize --pkg rtl/rce_pkg.sv $(MOVES2_DIR)/phases/workload.log

# the contexts run at MOVES = 6 in Verilator, from a copy of the top with that default
# Verilator itself builds this run: poppy verilate does not count the active region's iterations, so it runs the bench
# to BENCH PASS where Verilator stops it with DIDNOTCONVERGE
# the C++ is built without optimization, because the build takes longer than the run
VERILATOR ?= verilator
MOVES6_DIR ?= build/moves6
MOVES6_LOG := $(MOVES6_DIR)/contexts.log

.PHONY: contexts-moves6
contexts-moves6:
	rm -rf $(MOVES6_DIR)
	mkdir -p $(MOVES6_DIR)
	sed 's/parameter int MOVES = 4/parameter int MOVES = 6/' rtl/rce.sv > $(MOVES6_DIR)/rce.sv
	grep -q 'parameter int MOVES = 6' $(MOVES6_DIR)/rce.sv
	$(VERILATOR) --binary --timing -Wno-fatal -j $(SIM_THREADS) --Mdir $(MOVES6_DIR)/obj --top-module $(BENCH_TOP) -o bench \
		-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
		$(addprefix -v ,$(KIT_MODELS)) $(filter-out rtl/rce.sv,$(RTL_FILES)) $(MOVES6_DIR)/rce.sv $(MACRO_MODELS) $(BENCH_FILES) \
		> $(MOVES6_DIR)/build.log 2>&1 || { grep -E '%Error|error:' $(MOVES6_DIR)/build.log | head -10 >&2; exit 1; }
	timeout 300 $(MOVES6_DIR)/obj/bench +test=contexts +moves=6 +period_ns=1.25 > $(MOVES6_LOG) 2>&1; \
	status=$$?; tail -6 $(MOVES6_LOG); \
	if test $$status -ne 0; then echo "the contexts run at MOVES = 6 ended with status $$status"; exit 1; fi; \
	if grep -E '^%Error|DIDNOTCONVERGE|BENCH FAIL' $(MOVES6_LOG); then exit 1; fi; \
	grep -v '^- ' $(MOVES6_LOG) | tail -1 | grep -qx 'BENCH PASS' || { echo "no BENCH PASS at the end of $(MOVES6_LOG)"; exit 1; }
