# SOURCES
SIM_DIR := build/bench
SIM_THREADS := 3

RTL_FILES ?= rtl/cfp_tables_pkg.sv $(filter-out rtl/cfp_tables_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
SIM_BENCH := $(if $(strip $(SIM_BENCH)),$(SIM_BENCH),tb/cfp_tb.sv)
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_SOURCES := $(RTL_FILES) $(SIM_MODELS) $(SIM_BENCH)
SIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
SIM_PERIOD := $(if $(strip $(SIM_PERIOD)),$(SIM_PERIOD),0.68)
SIM_VECTORS := $(wildcard tests/cases/*.hex)

# RUNS
# Each plusargs entry of design.json becomes a run named after its test and seed
# (+test=parity +seed=2 is parity-2). The list is rewritten when design.json changes.
$(SIM_DIR)/runs.mk: design.json
	@mkdir -p $(@D)
	@python3 -c 'import json, re; \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  [print("SIM_RUNS += {0}\nSIM_ARGS_{0} := {1}".format( \
	    "-".join(re.findall(r"=(\S+)", args)), args)) for args in runs]' > $@

-include $(SIM_DIR)/runs.mk

.PHONY: bench bench-poppy model $(addprefix bench-,$(SIM_RUNS)) $(addprefix poppy-,$(SIM_RUNS))

# VERILATOR
# Built as sign-off builds it, so a run here repeats the sign-off run.
SIM_VERILATOR := $(SIM_DIR)/verilator/cfp_tb

$(SIM_VERILATOR): $(SIM_SOURCES) design.json
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Irtl -j $(SIM_THREADS) \
	  --top-module cfp_tb --Mdir $(@D)/obj -o $(abspath $@) $(SIM_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

bench: $(addprefix bench-,$(SIM_RUNS))

$(addprefix bench-,$(SIM_RUNS)): bench-%: $(SIM_VERILATOR) $(SIM_VECTORS)
	@start=$$(date +%s%N); \
	  $(SIM_VERILATOR) $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator/$*.log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/verilator/$*.log | tail -1); echo "$*: $$last ($$elapsed ms)"; \
	  test "$$last" = "BENCH PASS" || { grep -m 5 ERROR $(SIM_DIR)/verilator/$*.log; exit 1; }

# POPPY
SIM_POPPY_LIST := $(SIM_DIR)/poppy/files.f

$(SIM_POPPY_LIST): $(SIM_SOURCES) design.json
	@mkdir -p $(@D)
	@printf '%s\n' -Irtl $(SIM_SOURCES) > $@

bench-poppy: $(addprefix poppy-,$(SIM_RUNS))

$(addprefix poppy-,$(SIM_RUNS)): poppy-%: $(SIM_POPPY_LIST) $(SIM_VECTORS)
	@poppy sim -f $(SIM_POPPY_LIST) --top cfp_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
	  $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$*.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/poppy/$*.log | tail -1); echo "$*: $$last"; \
	  test "$$last" = "BENCH PASS" || { grep -m 5 ERROR $(SIM_DIR)/poppy/$*.log; exit 1; }

# MODEL
model:
	python3 model/test_model.py
	python3 model/gen_tables.py --check
	python3 model/gen_cases.py --check
