# ECO 1 BENCH
# The release bench's twelve runs and the reset-order runs, built and run as
# sign-off runs them, on the patched RTL. ECO_BENCH_RTL=release runs the same
# on rtl/ as released, for the figures before the patch, and ECO_BENCH_RTL=eco2
# on ECO 2's patched RTL.
ECO_BENCH_RTL ?= eco
ECO_BENCH_JOBS := 6
ECO_BENCH_BUILD_THREADS := 3
ECO_BENCH_TIMEOUT := 120
ECO_BENCH_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

ifeq ($(ECO_BENCH_RTL),release)
ECO_BENCH_DIR := $(ECO_DIR)/bench_release
ECO_BENCH_DESIGN := design.json
ECO_BENCH_SOURCES := $(RTL_FILES)
ECO_BENCH_INC := rtl
else ifeq ($(ECO_BENCH_RTL),eco)
ECO_BENCH_DIR := $(ECO_DIR)/bench_patched
ECO_BENCH_DESIGN := eco/design.json
ECO_BENCH_SOURCES := $(ECO_RTL_FILES)
ECO_BENCH_INC := $(ECO_RTL_DIR)
else ifeq ($(ECO_BENCH_RTL),eco2)
# The same list as ECO2_RTL_FILES, which mk/eco2.mk sets after this file is read
ECO_BENCH_DIR := $(ECO2_DIR)/bench_patched
ECO_BENCH_DESIGN := eco2/design.json
ECO_BENCH_SOURCES := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(RTL_FILES))
ECO_BENCH_INC := $(ECO2_RTL_DIR)
else
$(error ECO_BENCH_RTL is release, eco or eco2, not '$(ECO_BENCH_RTL)')
endif

ECO_BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
ECO_ORDER_BENCH := eco/tb/cfp_reset_order_tb.sv
ECO_ORDER_RUNS := --extra cfp_reset_order_tb "+test=resetorder" --extra cfp_reset_order_tb "+test=resetorder +seed=2"
ECO_BENCH_VECTORS := $(wildcard tests/cases/*.hex)

# BUILDS
define eco_verilate
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I$(ECO_BENCH_INC) -j $(ECO_BENCH_BUILD_THREADS) \
	  --top-module $(1) --Mdir $(@D)/obj_$(1) -o $(abspath $@) $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) $(2) \
	  > $(@D)/build_$(1).log 2>&1 || { tail -20 $(@D)/build_$(1).log; exit 1; }
endef

$(ECO_BENCH_DIR)/cfp_tb: $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) tb/cfp_tb.sv
	$(call eco_verilate,cfp_tb,tb/cfp_tb.sv)

$(ECO_BENCH_DIR)/cfp_reset_order_tb: $(ECO_BENCH_SOURCES) $(ECO_BENCH_MODELS) $(ECO_ORDER_BENCH)
	$(call eco_verilate,cfp_reset_order_tb,$(ECO_ORDER_BENCH))

# RUNS
# Every run is judged as sign-off judges it. A missing binary, a crash or a
# timeout counts as a failed run, and any failed run fails the target.
ECO_BENCH_BINARIES := $(ECO_BENCH_DIR)/cfp_tb $(ECO_BENCH_DIR)/cfp_reset_order_tb
ECO_BENCH_RUN = python3 eco/tb/run_benches.py --design $(ECO_BENCH_DESIGN) $(ECO_ORDER_RUNS) \
  --command '$(ECO_BENCH_DIR)/{top}' --jobs $(ECO_BENCH_JOBS) --timeout $(ECO_BENCH_TIMEOUT)

.PHONY: eco-bench eco-bench-random
eco-bench: $(ECO_BENCH_BINARIES) $(ECO_BENCH_VECTORS)
	$(ECO_BENCH_RUN) --logs $(ECO_BENCH_DIR)/zeros --start zeros ''

# Verilator fills every register and memory from the seed
eco-bench-random: $(ECO_BENCH_BINARIES) $(ECO_BENCH_VECTORS)
	$(ECO_BENCH_RUN) --logs $(ECO_BENCH_DIR)/random \
	  $(foreach seed,$(ECO_BENCH_SEEDS),--start seed-$(seed) '+verilator+rand+reset+2 +verilator+seed+$(seed)')

# ECO 2
.PHONY: eco2-bench eco2-bench-random
eco2-bench:
	$(MAKE) --no-print-directory eco-bench ECO_BENCH_RTL=eco2

eco2-bench-random:
	$(MAKE) --no-print-directory eco-bench-random ECO_BENCH_RTL=eco2
