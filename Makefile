.DELETE_ON_ERROR:

.PHONY: all synth equiv floorplan place cts route final signoff early bench model clean
all: final

# SPEED GRADE
# clk_core period (ps) that synthesis and the flow build the layout for; every
# constraint file reads it from the environment.
export CORE_PERIOD := 625

include tools/tools.mk
include tools/ci.mk
include mk/checks.mk
include mk/benches.mk
include mk/metal_eco.mk
include tools/metal_eco.mk
include tools/release_equiv.mk

# The testbench and model rules, and the four-state bench runs, come with the
# simulator's own make includes.
ifneq ($(wildcard tools/sim.mk),)
include tools/sim.mk
else
bench model:
	@echo "$@: tools/sim.mk is missing" >&2; exit 1
endif

ifneq ($(wildcard tools/bench_sim.mk),)
include tools/bench_sim.mk
else
bench-unknown:
	@echo "$@: tools/bench_sim.mk is missing" >&2; exit 1
endif

# IMPLEMENTATION
synth: $(NETLIST)
equiv: $(EQUIV_PASS)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DEF) $(FINAL_GDS)

# SIGN-OFF
# The layout, sign-off's run at each speed grade on it, the own checks on the
# layout, every bench run and the mutants of the handshake's fresh-acknowledge
# flag. Each step runs even when one before it fails, so that every miss of
# one run is known, and any miss fails the target. Each step is a make of its
# own, so that make -n lists the steps without running sign-off.
# SIGNOFF_ARGS passes options such as --record or -j to the command.
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory signoff-1600 || status=1; \
	$(MAKE) --no-print-directory signoff-1470 || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k benches || status=1; \
	$(MAKE) --no-print-directory handshake-mutants || status=1; \
	exit $$status

# design.json gives clk_core at the 1.6 GHz grade's 625 ps. The 1.47 GHz
# configuration reads a copy at 680 ps, because the bench runs and sign-off's
# power run take the first clock's period from it, and the power run must run
# at the SDC's period.
DESIGN_1470 := $(BUILD)/design_1470.json

$(DESIGN_1470): design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  clock = design["clocks"][0]; assert clock["port"] == "clk_core", clock; \
	  clock["period_ns"] = clock["target_ns"] = 0.68; json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

.PHONY: signoff-1600 signoff-1470
signoff-1600:
	signoff run signoff/cfp_1600.toml $(SIGNOFF_ARGS)

signoff-1470: $(DESIGN_1470)
	signoff run signoff/cfp.toml $(SIGNOFF_ARGS)


early: $(FLOORPLAN_DEF)
	signoff run signoff/cfp_1600.toml --early $(FLOORPLAN_DEF)

clean:
	rm -rf $(BUILD)

# CI
# Two lanes run side by side: sign-off's function checks, and the flow at the
# 1.6 GHz grade with the checks on its layout.
.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-routed ci-supply ci-equiv ci-scan
CI_FUNCTION_STEPS := ci-function
CI_FLOW_STEPS := ci-flow ci-early ci-floorplan ci-routed ci-supply ci-equiv ci-scan
CI_DIR := build/ci

define ci_lane
	for step in $(2); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then echo "+++ $$step: passed"; \
	  else echo "--- $$step: FAILED"; fi; \
	  echo "time $$step: $$(( $$(date +%s) - start )) s"; \
	done > $(CI_DIR)/$(1).log 2>&1
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@{ $(call ci_lane,function,$(CI_FUNCTION_STEPS)); } & \
	{ $(call ci_lane,flow,$(CI_FLOW_STEPS)); } & \
	wait
	@cat $(CI_DIR)/function.log $(CI_DIR)/flow.log
	@grep -h '^time ' $(CI_DIR)/function.log $(CI_DIR)/flow.log
	@echo "ci time: $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"
	@passed=$$(cat $(CI_DIR)/*.log | grep -c '^+++ ci-[a-z0-9-]*: passed$$'); \
	failed=$$(cat $(CI_DIR)/*.log | grep -c '^--- ci-[a-z0-9-]*: FAILED$$'); \
	expected=$(words $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)); \
	test $$((passed + failed)) -eq $$expected || { echo "ci: $$((passed + failed)) of $$expected steps reported"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/cfp_1600.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-flow: $(FINAL_DEF) $(FINAL_GDS)

ci-early: $(PLACE_DEF)
	signoff run signoff/cfp_1600.toml --early $(PLACE_DEF) --out build/signoff/ci-early

ci-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --netlist $(NETLIST)

ci-routed: $(FINAL_DEF)
	python3 scripts/check_flow.py --logs $(FLOW_WORK)/logs/asap7/cfp/base --def $(FINAL_DEF)
	$(MAKE) --no-print-directory check-m7

ci-supply: supply-check

ci-equiv: $(FINAL_EQUIV)

ci-scan: $(FINAL_DB)
	$(MAKE) --no-print-directory check-scan

# CHECKS ON SPOILT INPUTS
# Every spoilt input must fail its check. The target is not part of make ci,
# because each spoilt chain takes a full scan shift run (8 to 10 minutes).
.PHONY: ci-checks-spoilt
ci-checks-spoilt: $(SUPPLY_SPOILT) $(SCAN_SPOILT)
