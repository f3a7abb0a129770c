# BENCHES ON THE RTL
# The release bench's runs of design.json, the reset-order runs and the
# history FIFO run, built and run as sign-off runs them, from zeros and from
# 16 random starts. The
# handshake bench's runs follow below, and the four-state runs come with the
# simulator's make include.
#
# BENCH_RTL, BENCH_DESIGN and BENCHES_DIR select another copy of the RTL, the
# design.json that lists it and a folder of its own, for example a patched
# copy of an ECO. The design.json must list exactly the files of that copy.
BENCH_RTL ?= rtl
BENCH_DESIGN ?= design.json
BENCHES_DIR ?= build/benches
BENCH_RTL_FILES := $(patsubst rtl/%,$(BENCH_RTL)/%,$(RTL_FILES))
BENCH_SOURCES := $(BENCHES_DIR)/sources.sha256
BENCHES_JOBS := 6
BENCHES_BUILD_THREADS := 3
BENCHES_TIMEOUT := 120
BENCHES_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
BENCHES_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCHES_VECTORS := $(wildcard tests/cases/*.hex)
ORDER_BENCH := benches/cfp_reset_order_tb.sv
ORDER_RUNS := --extra cfp_reset_order_tb "+test=resetorder" --extra cfp_reset_order_tb "+test=resetorder +seed=2"
HISTORY_BENCH := benches/cfp_history_fifo_tb.sv
HISTORY_RUNS := --extra cfp_history_fifo_tb "+test=histfull"

# SOURCES
# Every build in BENCHES_DIR depends on this stamp, so a folder that held
# another copy of the RTL is rebuilt rather than run on the old binaries.
$(BENCH_SOURCES): FORCE
	@python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  sys.exit(0 if files == sys.argv[2:] else sys.argv[1] + " does not list the files of $(BENCH_RTL)")' \
	  $(BENCH_DESIGN) $(BENCH_RTL_FILES)
	$(call content_stamp,$(BENCH_RTL_FILES) $(BENCH_DESIGN),echo $(BENCH_RTL))

# BUILDS
define bench_verilate
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I$(BENCH_RTL) -j $(BENCHES_BUILD_THREADS) \
	  --top-module $(1) --Mdir $(@D)/obj_$(1) -o $(abspath $@) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(2) \
	  > $(@D)/build_$(1).log 2>&1 || { tail -20 $(@D)/build_$(1).log; exit 1; }
endef

$(BENCHES_DIR)/verilator/cfp_tb: $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) tb/cfp_tb.sv
	$(call bench_verilate,cfp_tb,tb/cfp_tb.sv)

$(BENCHES_DIR)/verilator/cfp_reset_order_tb: $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(ORDER_BENCH)
	$(call bench_verilate,cfp_reset_order_tb,$(ORDER_BENCH))

$(BENCHES_DIR)/verilator/cfp_history_fifo_tb: $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(HISTORY_BENCH)
	$(call bench_verilate,cfp_history_fifo_tb,$(HISTORY_BENCH))

# RUNS
# Every run is judged as sign-off judges it. A missing binary, a crash or a
# timeout counts as a failed run, and any failed run fails the target.
BENCHES_BINARIES := $(BENCHES_DIR)/verilator/cfp_tb $(BENCHES_DIR)/verilator/cfp_reset_order_tb \
  $(BENCHES_DIR)/verilator/cfp_history_fifo_tb
BENCHES_RUN = python3 benches/run_benches.py --design $(BENCH_DESIGN) $(ORDER_RUNS) $(HISTORY_RUNS) \
  --command '$(BENCHES_DIR)/verilator/{top}' --jobs $(BENCHES_JOBS) --timeout $(BENCHES_TIMEOUT)

.PHONY: benches bench-order bench-random
bench-order: $(BENCHES_BINARIES) $(BENCHES_VECTORS)
	$(BENCHES_RUN) --logs $(BENCHES_DIR)/zeros --start zeros ''

# Verilator fills every register and memory from the seed
bench-random: $(BENCHES_BINARIES) $(BENCHES_VECTORS)
	$(BENCHES_RUN) --logs $(BENCHES_DIR)/random \
	  $(foreach seed,$(BENCHES_SEEDS),--start seed-$(seed) '+verilator+rand+reset+2 +verilator+seed+$(seed)')

# HANDSHAKE BENCH
# A core reset at 240 phases of the handshake, then a load that the next group
# must run on. Every length from the minimum of 8 clk_core cycles to four ring
# cycles (118 clk_core cycles) must pass, and every run also checks that the
# shadow holds while the core takes it. The staleack run ends a minimum reset
# while the core still sees the acknowledge of the request before it, with a
# load staged under that acknowledge. The loadaround run puts a load at ring
# edges around a short core reset, and the fetchreset run asserts the ring
# reset during the core's first transfer after a core reset.
HANDSHAKE_DIR := $(BENCHES_DIR)/handshake
HANDSHAKE_BENCH := benches/cfp_handshake_tb.sv
HANDSHAKE_SIM := $(HANDSHAKE_DIR)/cfp_handshake_tb
HANDSHAKE_LENGTHS := 8 20 40 58 80 118
HANDSHAKE_SHORT := 8 20 40
HANDSHAKE_STALE := 8
HANDSHAKE_TIMEOUT := 120
HANDSHAKE_THREADS := 4
HANDSHAKE_VECTORS := tests/cases/iq_pool.hex tests/cases/reset_sched.hex tests/cases/reset_hist.hex \
  tests/cases/reset_out.hex

# The probes let the bench read the shadow's stability inside the design.
# Sign-off builds the same bench without them.
$(HANDSHAKE_SIM): $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(BENCHES_MODELS) $(HANDSHAKE_BENCH)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DCFP_PROBES -I$(BENCH_RTL) -j $(HANDSHAKE_THREADS) \
	  --top-module cfp_handshake_tb --Mdir $(@D)/obj -o $(abspath $@) $(BENCH_RTL_FILES) \
	  $(BENCHES_MODELS) $(HANDSHAKE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# One run per reset length in $(1), one after the other, of the run that $(2)
# names, with the plusargs in $(3). A crash, a timeout, a missing summary
# line, a shadow stability violation or any lost or late load fails the run.
# Each of the count lines named in $(4) must be present and is printed.
define handshake_run
	@status=0; test=$(2); \
	for cycles in $(1); do \
	  if [ $$test = handshake ]; then \
	    label="core reset $$cycles"; log=$(HANDSHAKE_DIR)/core_reset_$$cycles.log; \
	  else \
	    label="$$test, core reset $$cycles"; log=$(HANDSHAKE_DIR)/$${test}_$$cycles.log; \
	  fi; \
	  timeout $(HANDSHAKE_TIMEOUT) $(HANDSHAKE_SIM) +test=$$test +core_reset=$$cycles $(3) > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -m1 "^$$test: " $$log); \
	  stability=$$(grep -m1 '^stability: ' $$log); \
	  verdict=$$(grep -m1 '^BENCH ' $$log); \
	  missing=""; for name in $(4); do grep -q "^$$name: " $$log || missing="$$missing $$name"; done; \
	  lost=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) \(lost\|late\) loads\(, .*\)\{0,1\}$$/\1/p'); \
	  unstable=$$(echo "$$stability" | sed -n 's/^stability: [0-9]* captures, \([0-9]*\) violations.*/\1/p'); \
	  if [ $$code -eq 124 ]; then \
	    echo "$$label: FAIL, timeout after $(HANDSHAKE_TIMEOUT) s ($$log)"; status=1; \
	  elif [ $$code -ne 0 ] || grep -q '^%Error' $$log || [ -z "$$lost" ] || [ -z "$$unstable" ] || [ -z "$$verdict" ] \
	    || [ -n "$$missing" ]; then \
	    echo "$$label: FAIL, exit status $$code, no summary or a simulator error ($$log)"; \
	    tail -5 $$log; status=1; \
	  elif [ "$$unstable" != 0 ]; then \
	    echo "$$label: FAIL, $$stability, $$summary ($$log)"; grep -m1 '^ERROR.*stability: ' $$log; \
	    for name in $(4); do grep -m1 "^$$name: " $$log; done; status=1; \
	  elif [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "$$label: FAIL, $$summary, $$stability ($$log)"; \
	    for name in $(4); do grep -m1 "^$$name: " $$log; done; \
	    grep -E '^(lost|late|older|slow):' $$log; grep -m1 '^ERROR' $$log; \
	    grep -m1 '^rhythm:' $$log; status=1; \
	  else \
	    echo "$$label: $$summary, $$stability, $$verdict"; \
	    for name in $(4); do grep -m1 "^$$name: " $$log; done; \
	    grep -m1 '^rhythm:' $$log || true; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: handshake handshake-stale handshake-around fetch-reset
handshake: $(HANDSHAKE_SIM) $(HANDSHAKE_VECTORS)
	$(call handshake_run,$(HANDSHAKE_LENGTHS),handshake)

handshake-stale: $(HANDSHAKE_SIM) $(HANDSHAKE_VECTORS)
	$(call handshake_run,$(HANDSHAKE_STALE),staleack)

# LOADS AROUND A CORE RESET
# A load at a ring edge before the release of the core reset must reach the
# first group after the reset, and a later load may reach the first group or
# the next. Every load must reach the core's pending copy within ten ring
# cycles of the later of its edge and the release, and the group started then
# must run on it. The run's vectors come from the model at build time.
HANDSHAKE_CASES := $(HANDSHAKE_DIR)/cases
LOAD_AROUND_VECTORS := $(addprefix $(HANDSHAKE_CASES)/loadaround_,sched.hex hist.hex out.hex alt.hex)

$(LOAD_AROUND_VECTORS) &: benches/load_around_cases.py model/gen_cases.py model/cfp_model.py
	python3 benches/load_around_cases.py $(HANDSHAKE_CASES)

handshake-around: $(HANDSHAKE_SIM) $(LOAD_AROUND_VECTORS) tests/cases/iq_pool.hex
	$(call handshake_run,$(HANDSHAKE_SHORT),loadaround,+cases=$(HANDSHAKE_CASES)/,strict pending)

# FETCH RESET
# Sign-off runs it too, so its vectors are committed in benches/cases, and
# they must equal what the generator writes from the model.
FETCH_RESET_CASES := benches/cases
FETCH_RESET_VECTORS := $(addprefix $(FETCH_RESET_CASES)/fetchreset_,sched.hex hist.hex out.hex alt.hex)
FETCH_RESET_LOG := $(HANDSHAKE_DIR)/fetch_reset.log

fetch-reset: $(HANDSHAKE_SIM) $(FETCH_RESET_VECTORS) tests/cases/iq_pool.hex benches/fetch_reset_cases.py
	python3 benches/fetch_reset_cases.py --check $(FETCH_RESET_CASES)
	@log=$(FETCH_RESET_LOG); \
	timeout $(HANDSHAKE_TIMEOUT) $(HANDSHAKE_SIM) +test=fetchreset +cases=$(FETCH_RESET_CASES)/ > $$log 2>&1; \
	code=$$?; \
	summary=$$(grep -m1 '^fetch reset: ' $$log); \
	stability=$$(grep -m1 '^stability: ' $$log); \
	verdict=$$(grep -m1 '^BENCH ' $$log); \
	failed=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) failed$$/\1/p'); \
	unstable=$$(echo "$$stability" | sed -n 's/^stability: [0-9]* captures, \([0-9]*\) violations.*/\1/p'); \
	if [ $$code -eq 124 ]; then \
	  echo "fetch reset: FAIL, timeout after $(HANDSHAKE_TIMEOUT) s ($$log)"; exit 1; \
	elif [ $$code -ne 0 ] || grep -q '^%Error' $$log || [ -z "$$failed" ] || [ -z "$$unstable" ] || [ -z "$$verdict" ]; then \
	  echo "fetch reset: FAIL, exit status $$code, no summary or a simulator error ($$log)"; tail -5 $$log; exit 1; \
	fi; \
	grep -m1 '^outcomes:' $$log; \
	echo "$$stability"; \
	if [ "$$failed" != 0 ] || [ "$$unstable" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "$$summary, $$verdict ($$log)"; grep -m1 '^failed:' $$log; grep -m1 '^ERROR.*stability: ' $$log; exit 1; \
	fi; \
	echo "$$summary, $$verdict"

# EVERY RUN
# Each target runs even when one before it fails.
BENCHES_TARGETS := bench-order bench-random bench-unknown handshake handshake-stale handshake-around fetch-reset

benches:
	$(MAKE) --no-print-directory -k $(BENCHES_TARGETS)

# MUTANTS OF THE FRESH-ACKNOWLEDGE FLAG
# Each mutant of the flag's logic in the core's handshake is run on a copy of
# rtl/ by the handshake bench's runs that its entry names. It is caught by a
# check that fails on it and passes on rtl/, or by a load that reaches the
# pending copy later than on rtl/. Any mutant that survives fails the target.
HANDSHAKE_MUTANTS := benches/handshake_mutants.json

.PHONY: handshake-mutants
handshake-mutants:
	python3 benches/run_mutants.py --rtl rtl --design design.json --mutants $(HANDSHAKE_MUTANTS) \
	  --work $(BENCHES_DIR)/mutants --jobs $(BENCHES_JOBS)

# LOADS AROUND A SHORT RESET ON THE ROUTED NETLIST
# The handshake bench's loads-around run on the routed netlist, with
# zero-delay models of the kit's cells written from their Liberty functions.
# The bench's probes need the RTL hierarchy, so only its port checks run:
# the first group after a load before the release, and the group after it.
NETLIST_BENCH := $(BUILD)/netlist_bench
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

$(NETLIST_BENCH)/cells.sv: $(FINAL_DB) scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(RESULTS)/6_final.v --liberty $(CELL_LIBERTY) -o $@

$(NETLIST_BENCH)/cfp_handshake_tb: $(NETLIST_BENCH)/cells.sv $(HANDSHAKE_BENCH) $(BENCHES_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 --x-assign fast \
	  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module cfp_handshake_tb --Mdir $(@D)/obj -o $(abspath $@) $(RESULTS)/6_final.v $< \
	  tb/models/fakeram_256x128.sv $(HANDSHAKE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: netlist-around
netlist-around: $(NETLIST_BENCH)/cfp_handshake_tb $(LOAD_AROUND_VECTORS) tests/cases/iq_pool.hex
	@for cycles in $(HANDSHAKE_SHORT); do \
	  ( $< +test=loadaround +core_reset=$$cycles +cases=$(HANDSHAKE_CASES)/ > $(NETLIST_BENCH)/loadaround_$$cycles.log 2>&1; \
	    echo "exit $$?" >> $(NETLIST_BENCH)/loadaround_$$cycles.log ) & \
	done; wait
	@status=0; for cycles in $(HANDSHAKE_SHORT); do \
	  log=$(NETLIST_BENCH)/loadaround_$$cycles.log; \
	  summary=$$(grep -m1 '^loadaround: ' $$log); strict=$$(grep -m1 '^strict: ' $$log); \
	  if grep -qx 'exit 0' $$log && grep -qx 'BENCH PASS' $$log && [ -n "$$summary" ] && [ -n "$$strict" ]; then \
	    echo "netlist loadaround, core reset $$cycles: $$summary; $$strict"; \
	  else echo "netlist loadaround, core reset $$cycles: FAIL ($$log)"; tail -5 $$log; status=1; fi; \
	done; exit $$status
