# FOUR-STATE RUNS OF THE BENCHES
# Every run of the release bench, the reset-order bench and the history FIFO
# bench, started from unknown values, which is poppy's default.
UNKNOWN_DIR := $(BENCHES_DIR)/unknown
UNKNOWN_SIM := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1

$(UNKNOWN_DIR)/cfp_tb.f: $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) tb/cfp_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' -I$(BENCH_RTL) $(BENCH_RTL_FILES) $(BENCHES_MODELS) tb/cfp_tb.sv > $@

$(UNKNOWN_DIR)/cfp_reset_order_tb.f: $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(ORDER_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' -I$(BENCH_RTL) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(ORDER_BENCH) > $@

$(UNKNOWN_DIR)/cfp_history_fifo_tb.f: $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(HISTORY_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' -I$(BENCH_RTL) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(HISTORY_BENCH) > $@

.PHONY: bench-unknown
bench-unknown: $(UNKNOWN_DIR)/cfp_tb.f $(UNKNOWN_DIR)/cfp_reset_order_tb.f $(UNKNOWN_DIR)/cfp_history_fifo_tb.f \
  $(BENCHES_VECTORS)
	python3 benches/run_benches.py --design $(BENCH_DESIGN) $(ORDER_RUNS) $(HISTORY_RUNS) \
	  --command '$(UNKNOWN_SIM) -f $(UNKNOWN_DIR)/{top}.f --top {top}' \
	  --jobs $(BENCHES_JOBS) --timeout $(BENCHES_TIMEOUT) --logs $(UNKNOWN_DIR) --start unknown ''
