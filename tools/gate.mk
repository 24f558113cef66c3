# gate-level checks of the routed netlist: scan shift through every chain and unknowns after reset
GATE_NETLIST ?= build/layout/rce_routed.v
SCAN_CHAINS ?= build/layout/scan_chains.txt
BUILD_GATE ?= build/gate
GATE_THREADS ?= 4
GATE_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_SIM = $(POPPY) sim --threads $(GATE_THREADS) -nospecify --timescale 1ns/1ps
# sources compiled beside the netlist, such as a top that adapts its ports to the testbenches
GATE_WRAPPER ?=

# each check prints its testbench's verdict line and fails on a simulator error or a missing verdict
define gate_verdict
status=$$?; \
grep -E '^(chain [0-9]|rst_n|reg_rst_n|data outputs|ERROR|FATAL|[^ ]*: error)' $(1) | head -40; \
verdict=$$(grep -E '^$(2): (PASS|FAIL)' $(1) | tail -1); \
if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^$(2): PASS'; then \
	echo "$${verdict:-$(2): FAIL the simulator stopped without a verdict (exit $$status), see $(1)}"; exit 1; \
fi; \
echo "$$verdict"
endef

define gate_inputs
@for file in $(1); do test -f $$file || { echo "$(2): FAIL $$file is missing"; exit 1; }; done
endef

# the checks as single shell commands, for a netlist ($(1)) and a folder ($(2))
define scan_shift_run
mkdir -p $(2) && \
$(PYTHON) scripts/gate_models.py --netlist $(1) --kit $(GATE_KIT) $(addprefix --macro ,$(MACRO_MODELS)) --out $(2)/models && \
$(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(1) --out $(2)/chains.f || \
{ echo "scan-shift: FAIL the models or the chain list could not be read"; exit 1; }; \
{ $(GATE_SIM) --top rce_scan_tb -f $(2)/models/models.f $(1) $(GATE_WRAPPER) tb/gate/rce_scan_tb.sv -f $(2)/chains.f > $(2)/scan_shift.log 2>&1; \
$(call gate_verdict,$(2)/scan_shift.log,scan-shift); }
endef

define reset_xcheck_run
mkdir -p $(2) && \
$(PYTHON) scripts/gate_models.py --netlist $(1) --kit $(GATE_KIT) $(addprefix --macro ,$(MACRO_MODELS)) --out $(2)/models || \
{ echo "reset-xcheck: FAIL the models could not be written"; exit 1; }; \
{ $(GATE_SIM) --top rce_reset_tb -f $(2)/models/models.f $(1) $(GATE_WRAPPER) tb/gate/rce_reset_tb.sv $(RESET_PLUSARGS) > $(2)/reset_xcheck.log 2>&1; \
$(call gate_verdict,$(2)/reset_xcheck.log,reset-xcheck); }
endef

.PHONY: scan-shift reset-xcheck reset-xcheck-rtl scan-shift-broken reset-xcheck-broken

scan-shift:
	$(call gate_inputs,$(GATE_NETLIST) $(SCAN_CHAINS),scan-shift)
	@$(call scan_shift_run,$(GATE_NETLIST),$(BUILD_GATE)/scan)

reset-xcheck:
	$(call gate_inputs,$(GATE_NETLIST),reset-xcheck)
	@$(call reset_xcheck_run,$(GATE_NETLIST),$(BUILD_GATE)/reset)

# the same check on the RTL, whose clock gate and reset select are kit cells
reset-xcheck-rtl:
	$(call gate_inputs,$(RTL_FILES) $(MACRO_MODELS),reset-xcheck)
	mkdir -p $(BUILD_GATE)/reset_rtl
	@$(POPPY) sim --threads $(GATE_THREADS) --timescale 1ns/1ps --top rce_reset_tb $(addprefix -v ,$(filter-out %/dff.v,$(wildcard $(GATE_KIT)/*.v))) \
		$(RTL_FILES) $(MACRO_MODELS) tb/gate/rce_reset_tb.sv $(RESET_PLUSARGS) > $(BUILD_GATE)/reset_rtl/reset_xcheck.log 2>&1; \
	$(call gate_verdict,$(BUILD_GATE)/reset_rtl/reset_xcheck.log,reset-xcheck)

# each check on a netlist copy with one fault, where it must fail with its own verdict
BROKEN_CHAIN ?= 3
BROKEN_PORT ?= cpl_valid

scan-shift-broken:
	$(call gate_inputs,$(GATE_NETLIST) $(SCAN_CHAINS),scan-shift-broken)
	mkdir -p $(BUILD_GATE)/broken
	$(PYTHON) tests/cases/break_netlist.py scan-link --chain $(BROKEN_CHAIN) --chains $(SCAN_CHAINS) \
		--netlist $(GATE_NETLIST) --out $(BUILD_GATE)/broken/scan_link.v
	@if ( $(call scan_shift_run,$(BUILD_GATE)/broken/scan_link.v,$(BUILD_GATE)/broken/scan) ) \
		> $(BUILD_GATE)/broken/scan_shift.out 2>&1; then \
		cat $(BUILD_GATE)/broken/scan_shift.out; echo "scan-shift-broken: FAIL the check passed a broken chain"; exit 1; fi
	@grep -q '^scan-shift: FAIL' $(BUILD_GATE)/broken/scan_shift.out || \
		{ cat $(BUILD_GATE)/broken/scan_shift.out; echo "scan-shift-broken: FAIL the check stopped without its verdict"; exit 1; }
	@grep -E '^(ERROR|scan-shift: FAIL)' $(BUILD_GATE)/broken/scan_shift.out
	@echo "scan-shift-broken: PASS the check failed on chain $(BROKEN_CHAIN) with one link broken"

reset-xcheck-broken:
	$(call gate_inputs,$(GATE_NETLIST),reset-xcheck-broken)
	mkdir -p $(BUILD_GATE)/broken
	$(PYTHON) tests/cases/break_netlist.py hold-output --port $(BROKEN_PORT) --netlist $(GATE_NETLIST) \
		--out $(BUILD_GATE)/broken/hold_output.v
	@if ( $(call reset_xcheck_run,$(BUILD_GATE)/broken/hold_output.v,$(BUILD_GATE)/broken/reset) ) \
		> $(BUILD_GATE)/broken/reset_xcheck.out 2>&1; then \
		cat $(BUILD_GATE)/broken/reset_xcheck.out; echo "reset-xcheck-broken: FAIL the check passed a flop without reset"; exit 1; fi
	@grep -q '^reset-xcheck: FAIL' $(BUILD_GATE)/broken/reset_xcheck.out || \
		{ cat $(BUILD_GATE)/broken/reset_xcheck.out; echo "reset-xcheck-broken: FAIL the check stopped without its verdict"; exit 1; }
	@grep -E '^reset-xcheck: FAIL' $(BUILD_GATE)/broken/reset_xcheck.out
	@echo "reset-xcheck-broken: PASS the check failed with the flop behind $(BROKEN_PORT) holding its own value"
