# the workload on the patched copies (or the frozen RTL) at MOVES = 2, 3 and 4, with each order of R beats and many seeds
ORDERS_DIR ?= build/orders
ORDERS_MOVES ?= 2 3 4
ORDERS_R ?= bursts random alternate
ORDERS_SEEDS ?= $(shell seq 1 1000)
ORDERS_PERIOD_NS ?= 1.25
ORDERS_GOAL_GBPS ?= 48.64
ORDERS_HELD_MOVES ?= 4
ORDERS_SIM_THREADS ?= 1
ORDERS_ACK_DELAY ?=
ORDERS_RTL ?= eco
ORDERS_TABLE := $(ORDERS_DIR)/figures.tsv
ORDERS_SUMMARY := $(ORDERS_DIR)/summary.tsv
ORDERS_RUNS := $(foreach moves,$(ORDERS_MOVES),$(foreach order,$(ORDERS_R),$(foreach seed,$(ORDERS_SEEDS),moves$(moves)_$(order)_seed$(seed))))
ORDERS_TARGETS := $(addprefix orders-,$(ORDERS_RUNS))

# The file lists come from design.json through a shell call, so they are taken once here: expanded in
# every one of thousands of recipes, they held make to about two runs a second.
# ORDERS_RTL = frozen runs the frozen RTL with its own testbench in place of the patched copies.
orders_frozen := $(filter frozen,$(ORDERS_RTL))
orders_rtl_top := $(if $(orders_frozen),rtl/rce.sv,$(ECO_RTL_DIR)/rtl/rce.sv)
orders_rtl_files := $(filter-out $(orders_rtl_top),$(if $(orders_frozen),$(RTL_FILES),$(ECO_RTL_FILES)))
orders_bench_files := $(if $(orders_frozen),$(BENCH_FILES),$(ECO_BENCH_FILES))
orders_bench_top := $(BENCH_TOP)
orders_cell_models := $(addprefix -v ,$(wildcard $(STDCELL_MODELS)/*_RVT_TT_*.v))
orders_moves = $(patsubst moves%,%,$(word 1,$(subst _, ,$(1))))
orders_order = $(word 2,$(subst _, ,$(1)))
orders_seed = $(patsubst seed%,%,$(word 3,$(subst _, ,$(1))))
orders_testbench = $(filter %/rce_tb.sv,$(orders_bench_files))
orders_bench = $(if $(ORDERS_ACK_DELAY),$(filter-out %/rce_tb.sv,$(orders_bench_files)) $(ORDERS_DIR)/$(1)/rce_tb.sv,$(orders_bench_files))

# With ORDERS_ACK_DELAY set, a copy of the testbench gives every written acknowledge of the
# workload that delay in place of one drawn from 1 to 4, so that a figure can be taken at each end
# of the range. The copy must show the new delay at both bounds, or the run stops.
define orders_fixed_ack
sed '/task automatic test_workload/,/endtask/{s/ack_delay_low = 1;/ack_delay_low = $(ORDERS_ACK_DELAY);/;s/ack_delay_high = 4;/ack_delay_high = $(ORDERS_ACK_DELAY);/}' \
		$(orders_testbench) > $(ORDERS_DIR)/$*/rce_tb.sv
	test "$$(awk '/task automatic test_workload/,/endtask/' $(ORDERS_DIR)/$*/rce_tb.sv | grep -cE 'ack_delay_(low|high) = $(ORDERS_ACK_DELAY);')" = 2
endef

# one run a target, so that make -j runs them side by side
# A failing bench does not stop its target here, because the table must cover every run. The
# table step below reads each run's status and log and fails then.
.PHONY: throughput-orders orders-table $(ORDERS_TARGETS)
$(ORDERS_TARGETS): orders-%: $(ECO_DIR)/source.done $(ECO_DIR)/bench.done
	rm -rf $(ORDERS_DIR)/$*
	mkdir -p $(ORDERS_DIR)/$*
	sed 's/parameter int MOVES = 4/parameter int MOVES = $(call orders_moves,$*)/' $(orders_rtl_top) > $(ORDERS_DIR)/$*/rce.sv
	grep -q 'parameter int MOVES = $(call orders_moves,$*)' $(ORDERS_DIR)/$*/rce.sv
	$(if $(ORDERS_ACK_DELAY),$(orders_fixed_ack))
	start=$$(date +%s.%N); \
	$(POPPY) sim --threads $(ORDERS_SIM_THREADS) --top $(orders_bench_top) $(orders_cell_models) \
		$(orders_rtl_files) $(ORDERS_DIR)/$*/rce.sv $(MACRO_MODELS) $(call orders_bench,$*) \
		+test=workload +moves=$(call orders_moves,$*) +rorder=$(call orders_order,$*) +seed=$(call orders_seed,$*) \
		+period_ns=$(ORDERS_PERIOD_NS) > $(ORDERS_DIR)/$*/workload.log 2>&1; \
	echo $$? > $(ORDERS_DIR)/$*/status; \
	echo $$start $$(date +%s.%N) | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(ORDERS_DIR)/$*/seconds
	tail -3 $(ORDERS_DIR)/$*/workload.log

throughput-orders: $(ORDERS_TARGETS)
	@$(MAKE) --no-print-directory orders-table

# the table of every run, its summary, then the verdicts
# A figure under the goal fails the target at the MOVES of ORDERS_HELD_MOVES, the value that the
# configurations build. Elsewhere it is marked but passes, since the interleaved orders at MOVES = 2
# are a listed miss and MOVES = 3 is built by no configuration. A failing bench, a missing figure or
# one that does not read as a number fails the target. This target reads the logs already in
# ORDERS_DIR and runs nothing.
orders-table:
	@rm -f $(ORDERS_DIR)/failures.txt; \
	printf 'moves\torder\tseed\taxi_gbps\tgoal\tseconds\tverdict\n' > $(ORDERS_TABLE); \
	for run in $(ORDERS_RUNS); do \
		log=$(ORDERS_DIR)/$$run/workload.log; \
		moves=$${run%%_*}; moves=$${moves#moves}; order=$${run#*_}; order=$${order%_*}; seed=$${run##*_seed}; \
		gbps=$$(awk '/^FIGURE axi_gbps / { print $$3; exit }' $$log 2>/dev/null); \
		status=$$(cat $(ORDERS_DIR)/$$run/status 2>/dev/null || echo none); \
		seconds=$$(cat $(ORDERS_DIR)/$$run/seconds 2>/dev/null || echo none); \
		verdict=$$(tail -1 $$log 2>/dev/null || echo "no log"); \
		if [ -z "$$gbps" ]; then \
			goal=none; echo "throughput-orders: $$run printed no FIGURE axi_gbps line" >> $(ORDERS_DIR)/failures.txt; \
		elif ! echo "$$gbps" | grep -Eq '^[0-9]+(\.[0-9]+)?$$'; then \
			goal=none; echo "throughput-orders: $$run printed '$$gbps' as its figure, not a number" >> $(ORDERS_DIR)/failures.txt; \
		elif awk -v gbps=$$gbps 'BEGIN { exit !(gbps < $(ORDERS_GOAL_GBPS)) }'; then \
			goal="under $(ORDERS_GOAL_GBPS)"; \
			if echo " $(ORDERS_HELD_MOVES) " | grep -q " $$moves "; then \
				echo "throughput-orders: $$run reached $$gbps GB/s, under the goal of $(ORDERS_GOAL_GBPS) held at MOVES = $$moves" >> $(ORDERS_DIR)/failures.txt; \
			fi; \
		else \
			goal=met; \
		fi; \
		if [ "$$status" != 0 ] || ! echo "$$verdict" | grep -q '^BENCH PASS'; then \
			echo "throughput-orders: $$run ended with status $$status and '$$verdict', see $$log" >> $(ORDERS_DIR)/failures.txt; \
		fi; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$moves $$order $$seed "$${gbps:-none}" "$$goal" $$seconds "$$verdict" >> $(ORDERS_TABLE); \
	done; \
	cat $(ORDERS_TABLE); \
	echo; \
	$(if $(ORDERS_ACK_DELAY),echo "written acknowledges $(ORDERS_ACK_DELAY) cycles after each completion in a copy of the testbench";) \
	summary=0; \
	awk -F '\t' -v goal=$(ORDERS_GOAL_GBPS) ' \
		NR == 1 { next } \
		{ key = $$1 "\t" $$2; if (!(key in seeds)) { keys[++count] = key; seeds[key] = 0; figures[key] = 0; under[key] = 0 } seeds[key]++ } \
		$$4 !~ /^[0-9]+(\.[0-9]+)?$$/ { \
			printf "throughput-orders: no figure to summarize at MOVES = %s, %s, seed %s\n", $$1, $$2, $$3 > "/dev/stderr"; \
			bad = 1; next } \
		{ figure = $$4 + 0; figures[key]++; under[key] += (figure < goal); \
		  if (figures[key] == 1 || figure < low[key]) low[key] = figure; \
		  if (figures[key] == 1 || figure > high[key]) high[key] = figure } \
		END { \
			printf "moves\torder\tseeds\tfigures\tlowest\thighest\tunder %s\n", goal; \
			for (k = 1; k <= count; k++) { \
				key = keys[k]; \
				if (figures[key] == 0) printf "%s\t%d\t0\tnone\tnone\tnone\n", key, seeds[key]; \
				else printf "%s\t%d\t%d\t%.2f\t%.2f\t%d\n", key, seeds[key], figures[key], low[key], high[key], under[key] } \
			exit bad }' $(ORDERS_TABLE) > $(ORDERS_SUMMARY) || summary=1; \
	cat $(ORDERS_SUMMARY); \
	result=0; \
	if [ -s $(ORDERS_DIR)/failures.txt ]; then cat $(ORDERS_DIR)/failures.txt; result=1; fi; \
	if [ $$summary != 0 ]; then echo "throughput-orders: the summary found runs without a figure"; result=1; fi; \
	exit $$result
