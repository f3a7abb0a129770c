# ECO 1 HANDSHAKE BENCH
# A core reset at 240 phases of the handshake, then a load that the next group
# must run on. On the RTL of releases 1.2 and 1.3 every phase passes after a
# core reset of four ring cycles (118 clk_core cycles), which release 1.3 asked
# for, and shorter resets lose loads, a known miss that is listed and does not
# fail the report. From ECO 2 on the minimum is 8 clk_core cycles again, and
# every length must pass there. Every run also checks that the shadow holds
# while the core takes it. The fetchreset run asserts the ring reset during the
# core's first transfer after a core reset. The loadaround run puts a load at
# ring edges around a short core reset.
# ECO_HANDSHAKE_RTL=release runs the same on rtl/ as released, and
# ECO_HANDSHAKE_RTL=eco2 on ECO 2's patched RTL.
ECO_HANDSHAKE_RTL ?= eco
ECO_HANDSHAKE_BENCH := eco/tb/cfp_handshake_tb.sv
ECO_HANDSHAKE_RING_CYCLES := 118
ECO_HANDSHAKE_SHORT := 8 20 40
ECO_HANDSHAKE_LENGTHS := 8 20 40 58 80 118
ECO_HANDSHAKE_STALE := 8
ECO_HANDSHAKE_TIMEOUT := 120
ECO_HANDSHAKE_THREADS := 4

ifeq ($(ECO_HANDSHAKE_RTL),release)
ECO_HANDSHAKE_DIR := $(ECO_DIR)/handshake_release
ECO_HANDSHAKE_SOURCES := $(RTL_FILES)
ECO_HANDSHAKE_INC := rtl
else ifeq ($(ECO_HANDSHAKE_RTL),eco)
ECO_HANDSHAKE_DIR := $(ECO_DIR)/handshake_patched
ECO_HANDSHAKE_SOURCES := $(ECO_RTL_FILES)
ECO_HANDSHAKE_INC := $(ECO_RTL_DIR)
else ifeq ($(ECO_HANDSHAKE_RTL),eco2)
# The same list as ECO2_RTL_FILES, which mk/eco2.mk sets after this file is read
ECO_HANDSHAKE_DIR := $(ECO2_DIR)/handshake_patched
ECO_HANDSHAKE_SOURCES := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(RTL_FILES))
ECO_HANDSHAKE_INC := $(ECO2_RTL_DIR)
else
$(error ECO_HANDSHAKE_RTL is release, eco or eco2, not '$(ECO_HANDSHAKE_RTL)')
endif

ECO_HANDSHAKE_SIM := $(ECO_HANDSHAKE_DIR)/cfp_handshake_tb
ECO_HANDSHAKE_MODELS := $(sort $(wildcard tb/models/*.sv))
ECO_HANDSHAKE_VECTORS := tests/cases/iq_pool.hex tests/cases/reset_sched.hex tests/cases/reset_hist.hex \
  tests/cases/reset_out.hex

# BUILD
$(ECO_HANDSHAKE_SIM): $(ECO_HANDSHAKE_SOURCES) $(ECO_HANDSHAKE_MODELS) $(ECO_HANDSHAKE_BENCH)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DCFP_PROBES -I$(ECO_HANDSHAKE_INC) -j $(ECO_HANDSHAKE_THREADS) \
	  --top-module cfp_handshake_tb --Mdir $(@D)/obj -o $(abspath $@) $(ECO_HANDSHAKE_SOURCES) \
	  $(ECO_HANDSHAKE_MODELS) $(ECO_HANDSHAKE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# RUNS
# One run per reset length, one after the other, of the phase sweep or of the
# run that $(3) names, with the plusargs in $(4). A crash, a timeout, a missing
# summary line, a shadow stability violation or an error other than a lost or
# late load fails the run. With $(2) set to pass, lost and late loads fail it
# too.
define eco_handshake_run
	@status=0; test=$(or $(3),handshake); \
	for cycles in $(1); do \
	  if [ $$test = handshake ]; then \
	    label="core reset $$cycles"; log=$(ECO_HANDSHAKE_DIR)/core_reset_$$cycles.log; \
	  else \
	    label="$$test, core reset $$cycles"; log=$(ECO_HANDSHAKE_DIR)/$${test}_$$cycles.log; \
	  fi; \
	  timeout $(ECO_HANDSHAKE_TIMEOUT) $(ECO_HANDSHAKE_SIM) +test=$$test +core_reset=$$cycles $(4) > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -m1 "^$$test: " $$log); \
	  stability=$$(grep -m1 '^stability: ' $$log); \
	  verdict=$$(grep -m1 '^BENCH ' $$log); \
	  lost=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) \(lost\|late\) loads\(, .*\)\{0,1\}$$/\1/p'); \
	  unstable=$$(echo "$$stability" | sed -n 's/^stability: [0-9]* captures, \([0-9]*\) violations.*/\1/p'); \
	  errors=$$(echo "$$verdict" | sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p'); \
	  if [ $$code -eq 124 ]; then \
	    echo "$$label: FAIL, timeout after $(ECO_HANDSHAKE_TIMEOUT) s ($$log)"; status=1; \
	  elif [ $$code -ne 0 ] || grep -q '^%Error' $$log || [ -z "$$lost" ] || [ -z "$$unstable" ] || [ -z "$$verdict" ]; then \
	    echo "$$label: FAIL, exit status $$code, no summary or a simulator error ($$log)"; \
	    tail -5 $$log; status=1; \
	  elif [ "$$unstable" != 0 ]; then \
	    echo "$$label: FAIL, $$stability, $$summary ($$log)"; grep -m1 '^ERROR.*stability: ' $$log; status=1; \
	  elif [ "$(2)" = pass ] && [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "$$label: FAIL, $$summary ($$log)"; grep -m1 -E '^(lost|late):' $$log; \
	    grep -m1 '^rhythm:' $$log; status=1; \
	  elif [ -n "$$errors" ] && [ "$$errors" != "$$lost" ]; then \
	    echo "$$label: FAIL, $$errors errors for $$lost lost loads ($$log)"; status=1; \
	  else \
	    echo "$$label: $$summary, $$stability, $$verdict"; grep -m1 -E '^(lost|late):' $$log; \
	    grep -m1 '^rhythm:' $$log || true; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: eco-handshake eco-handshake-short eco-handshake-lengths eco-handshake-stale
eco-handshake: $(ECO_HANDSHAKE_SIM) $(ECO_HANDSHAKE_VECTORS)
	$(call eco_handshake_run,$(ECO_HANDSHAKE_RING_CYCLES),pass)

eco-handshake-short: $(ECO_HANDSHAKE_SIM) $(ECO_HANDSHAKE_VECTORS)
	$(call eco_handshake_run,$(ECO_HANDSHAKE_SHORT),report)

eco-handshake-lengths: $(ECO_HANDSHAKE_SIM) $(ECO_HANDSHAKE_VECTORS)
	$(call eco_handshake_run,$(ECO_HANDSHAKE_LENGTHS),report)

# A core reset of the minimum length that ends while the core still sees the
# acknowledge of the request before it, with a load staged under that
# acknowledge
eco-handshake-stale: $(ECO_HANDSHAKE_SIM) $(ECO_HANDSHAKE_VECTORS)
	$(call eco_handshake_run,$(ECO_HANDSHAKE_STALE),report,staleack)

# ECO 2
.PHONY: eco2-handshake eco2-fetch-reset
ifeq ($(ECO_HANDSHAKE_RTL),eco2)
eco2-handshake: $(ECO_HANDSHAKE_SIM) $(ECO_HANDSHAKE_VECTORS)
	$(call eco_handshake_run,$(ECO_HANDSHAKE_LENGTHS),pass)
	$(call eco_handshake_run,$(ECO_HANDSHAKE_STALE),pass,staleack)
else
eco2-handshake:
	$(MAKE) --no-print-directory eco2-handshake ECO_HANDSHAKE_RTL=eco2
endif

eco2-fetch-reset:
	$(MAKE) --no-print-directory eco-fetch-reset ECO_HANDSHAKE_RTL=eco2

# FETCH RESET
# The run's vectors come from the model at build time and stay out of
# tests/cases, which sign-off's benches read.
ECO_FETCH_RESET_CASES := $(ECO_HANDSHAKE_DIR)/cases
ECO_FETCH_RESET_VECTORS := $(addprefix $(ECO_FETCH_RESET_CASES)/fetchreset_,sched.hex hist.hex out.hex alt.hex)
ECO_FETCH_RESET_LOG := $(ECO_HANDSHAKE_DIR)/fetch_reset.log

$(ECO_FETCH_RESET_VECTORS) &: eco/tb/fetch_reset_cases.py model/gen_cases.py model/cfp_model.py
	python3 eco/tb/fetch_reset_cases.py $(ECO_FETCH_RESET_CASES)

.PHONY: eco-fetch-reset
eco-fetch-reset: $(ECO_HANDSHAKE_SIM) $(ECO_FETCH_RESET_VECTORS) tests/cases/iq_pool.hex
	@log=$(ECO_FETCH_RESET_LOG); \
	timeout $(ECO_HANDSHAKE_TIMEOUT) $(ECO_HANDSHAKE_SIM) +test=fetchreset +cases=$(ECO_FETCH_RESET_CASES)/ > $$log 2>&1; \
	code=$$?; \
	summary=$$(grep -m1 '^fetch reset: ' $$log); \
	stability=$$(grep -m1 '^stability: ' $$log); \
	verdict=$$(grep -m1 '^BENCH ' $$log); \
	failed=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) failed$$/\1/p'); \
	unstable=$$(echo "$$stability" | sed -n 's/^stability: [0-9]* captures, \([0-9]*\) violations.*/\1/p'); \
	if [ $$code -eq 124 ]; then \
	  echo "fetch reset: FAIL, timeout after $(ECO_HANDSHAKE_TIMEOUT) s ($$log)"; exit 1; \
	elif [ $$code -ne 0 ] || grep -q '^%Error' $$log || [ -z "$$failed" ] || [ -z "$$unstable" ] || [ -z "$$verdict" ]; then \
	  echo "fetch reset: FAIL, exit status $$code, no summary or a simulator error ($$log)"; tail -5 $$log; exit 1; \
	fi; \
	grep -m1 '^outcomes:' $$log; \
	echo "$$stability"; \
	if [ "$$failed" != 0 ] || [ "$$unstable" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "$$summary, $$verdict ($$log)"; grep -m1 '^failed:' $$log; grep -m1 '^ERROR.*stability: ' $$log; exit 1; \
	fi; \
	echo "$$summary, $$verdict"

# LOADS AROUND A CORE RESET
# The first group after the reset may run on the configuration before the
# load. The group eight ring cycles later must run on the load.
ECO_LOAD_AROUND_VECTORS := $(addprefix $(ECO_FETCH_RESET_CASES)/loadaround_,sched.hex hist.hex out.hex alt.hex)

$(ECO_LOAD_AROUND_VECTORS) &: eco/tb/load_around_cases.py model/gen_cases.py model/cfp_model.py
	python3 eco/tb/load_around_cases.py $(ECO_FETCH_RESET_CASES)

.PHONY: eco-handshake-around eco2-handshake-around
eco-handshake-around: $(ECO_HANDSHAKE_SIM) $(ECO_LOAD_AROUND_VECTORS) tests/cases/iq_pool.hex
	$(call eco_handshake_run,$(ECO_HANDSHAKE_SHORT),report,loadaround,+cases=$(ECO_FETCH_RESET_CASES)/)

ifeq ($(ECO_HANDSHAKE_RTL),eco2)
eco2-handshake-around: $(ECO_HANDSHAKE_SIM) $(ECO_LOAD_AROUND_VECTORS) tests/cases/iq_pool.hex
	$(call eco_handshake_run,$(ECO_HANDSHAKE_SHORT),pass,loadaround,+cases=$(ECO_FETCH_RESET_CASES)/)
else
eco2-handshake-around:
	$(MAKE) --no-print-directory eco2-handshake-around ECO_HANDSHAKE_RTL=eco2
endif
