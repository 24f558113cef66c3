# the workload on the patched copies at MOVES = 2, 3 and 4, with each order of R beats
ORDERS_DIR ?= build/orders
ORDERS_MOVES ?= 2 3 4
ORDERS_R ?= bursts random alternate
ORDERS_PERIOD_NS ?= 1.25
ORDERS_GOAL_GBPS ?= 48.64
ORDERS_SIM_THREADS ?= 2
ORDERS_TABLE := $(ORDERS_DIR)/figures.tsv
ORDERS_RUNS := $(foreach moves,$(ORDERS_MOVES),$(foreach order,$(ORDERS_R),moves$(moves)_$(order)))
ORDERS_TARGETS := $(addprefix orders-,$(ORDERS_RUNS))
orders_moves = $(patsubst moves%,%,$(firstword $(subst _, ,$(1))))
orders_order = $(lastword $(subst _, ,$(1)))

# one run a target, so that make -j runs them side by side
# A failing bench does not stop its target here, because the table must cover every run. The
# table step below reads each run's status and log and fails then.
.PHONY: throughput-orders $(ORDERS_TARGETS)
$(ORDERS_TARGETS): orders-%: $(ECO_DIR)/source.done $(ECO_DIR)/bench.done
	rm -rf $(ORDERS_DIR)/$*
	mkdir -p $(ORDERS_DIR)/$*
	sed 's/parameter int MOVES = 4/parameter int MOVES = $(call orders_moves,$*)/' $(ECO_RTL_DIR)/rtl/rce.sv > $(ORDERS_DIR)/$*/rce.sv
	grep -q 'parameter int MOVES = $(call orders_moves,$*)' $(ORDERS_DIR)/$*/rce.sv
	start=$$(date +%s.%N); \
	$(POPPY) sim --threads $(ORDERS_SIM_THREADS) --top $(BENCH_TOP) $(addprefix -v ,$(wildcard $(STDCELL_MODELS)/*_RVT_TT_*.v)) \
		$(filter-out $(ECO_RTL_DIR)/rtl/rce.sv,$(ECO_RTL_FILES)) $(ORDERS_DIR)/$*/rce.sv $(MACRO_MODELS) $(ECO_BENCH_FILES) \
		+test=workload +moves=$(call orders_moves,$*) +rorder=$(call orders_order,$*) +period_ns=$(ORDERS_PERIOD_NS) \
		> $(ORDERS_DIR)/$*/workload.log 2>&1; \
	echo $$? > $(ORDERS_DIR)/$*/status; \
	echo $$start $$(date +%s.%N) | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(ORDERS_DIR)/$*/seconds
	tail -3 $(ORDERS_DIR)/$*/workload.log

# the table of every run, then the verdicts
# A figure under the goal is marked but passes, since the interleaved orders at MOVES = 2 are
# known to fall short. Only a failing bench or a missing figure fails the target.
throughput-orders: $(ORDERS_TARGETS)
	@rm -f $(ORDERS_DIR)/failures.txt; \
	printf 'moves\torder\taxi_gbps\tgoal\tseconds\tverdict\n' > $(ORDERS_TABLE); \
	for run in $(ORDERS_RUNS); do \
		log=$(ORDERS_DIR)/$$run/workload.log; \
		moves=$${run%%_*}; moves=$${moves#moves}; order=$${run#*_}; \
		gbps=$$(awk '/^FIGURE axi_gbps / { print $$3; exit }' $$log 2>/dev/null); \
		status=$$(cat $(ORDERS_DIR)/$$run/status 2>/dev/null || echo none); \
		seconds=$$(cat $(ORDERS_DIR)/$$run/seconds 2>/dev/null || echo none); \
		verdict=$$(tail -1 $$log 2>/dev/null || echo "no log"); \
		if [ -z "$$gbps" ]; then \
			goal=none; echo "throughput-orders: $$run printed no FIGURE axi_gbps line" >> $(ORDERS_DIR)/failures.txt; \
		elif awk -v gbps=$$gbps 'BEGIN { exit !(gbps < $(ORDERS_GOAL_GBPS)) }'; then \
			goal="under $(ORDERS_GOAL_GBPS)"; \
		else \
			goal=met; \
		fi; \
		if [ "$$status" != 0 ] || ! echo "$$verdict" | grep -q '^BENCH PASS'; then \
			echo "throughput-orders: $$run ended with status $$status and '$$verdict', see $$log" >> $(ORDERS_DIR)/failures.txt; \
		fi; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$moves $$order "$${gbps:-none}" "$$goal" $$seconds "$$verdict" >> $(ORDERS_TABLE); \
	done; \
	cat $(ORDERS_TABLE); \
	if [ -s $(ORDERS_DIR)/failures.txt ]; then cat $(ORDERS_DIR)/failures.txt; exit 1; fi
