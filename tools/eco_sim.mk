# FOUR-STATE RUNS OF THE ECO BENCH
# Every run of the release bench and of the reset-order bench, started from
# unknown values, which is poppy's default. The RTL follows ECO_BENCH_RTL, as
# in mk/eco_bench.mk.
ECO_UNKNOWN_DIR := $(ECO_BENCH_DIR)/unknown
ECO_UNKNOWN_SIM := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1

$(ECO_UNKNOWN_DIR)/cfp_tb.f: $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) tb/cfp_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' -I$(ECO_BENCH_INC) $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) tb/cfp_tb.sv > $@

$(ECO_UNKNOWN_DIR)/cfp_reset_order_tb.f: $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) $(ECO_ORDER_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' -I$(ECO_BENCH_INC) $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) $(ECO_ORDER_BENCH) > $@

.PHONY: eco-bench-unknown
eco-bench-unknown: $(ECO_UNKNOWN_DIR)/cfp_tb.f $(ECO_UNKNOWN_DIR)/cfp_reset_order_tb.f $(ECO_BENCH_VECTORS)
	python3 eco/tb/run_benches.py --design $(ECO_BENCH_DESIGN) $(ECO_ORDER_RUNS) \
	  --command '$(ECO_UNKNOWN_SIM) -f $(ECO_UNKNOWN_DIR)/{top}.f --top {top}' \
	  --jobs $(ECO_BENCH_JOBS) --timeout $(ECO_BENCH_TIMEOUT) --logs $(ECO_UNKNOWN_DIR) --start unknown ''

.PHONY: eco2-bench-unknown
eco2-bench-unknown:
	$(MAKE) --no-print-directory eco-bench-unknown ECO_BENCH_RTL=eco2
