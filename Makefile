.DELETE_ON_ERROR:

.PHONY: all synth equiv floorplan place cts route final signoff early bench model clean
all: final

include mk/eco_paths.mk
include tools/tools.mk
include tools/ci.mk
include mk/checks.mk
include mk/eco.mk
include mk/eco_bench.mk
include mk/eco_handshake.mk
include tools/eco.mk
include mk/eco2.mk
include tools/eco2.mk

# The testbench and model rules come with the simulator's own make include.
ifneq ($(wildcard tools/sim.mk),)
include tools/sim.mk
else
bench model:
	@echo "$@: tools/sim.mk is missing" >&2; exit 1
endif

# The four-state runs of the ECO bench come with the simulator's make include too.
ifneq ($(wildcard tools/eco_sim.mk),)
include tools/eco_sim.mk
else
eco-bench-unknown:
	@echo "$@: tools/eco_sim.mk is missing" >&2; exit 1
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
# The base layout and both ECOs are signed off one after the other, and the
# own checks run on ECO 2's layout. Every step runs even when one before it
# fails, so that every miss of one run is known.
# SIGNOFF_ARGS passes options such as --record or -j to the command.
SIGNOFF_ARGS ?=
signoff: final eco-final eco2-final
	status=0; \
	signoff run signoff/cfp.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/cfp_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/cfp_eco2.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

early: $(FLOORPLAN_DEF)
	signoff run signoff/cfp.toml --early $(FLOORPLAN_DEF)

clean:
	rm -rf $(BUILD)

# CI
# Two lanes run side by side: the function checks, and the flow with the
# checks on its layouts. Both ECOs' RTL copies are made first, and the
# function lane takes them as made, so that the lanes never write the same
# files.
.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-routed ci-equiv ci-eco-function ci-eco-routed \
  ci-eco2-function ci-eco2-routed
CI_FUNCTION_STEPS := ci-function ci-eco-function ci-eco2-function
CI_FLOW_STEPS := ci-flow ci-early ci-floorplan ci-routed ci-equiv ci-eco-routed ci-eco2-routed
CI_DIR := build/ci

define ci_lane
	for step in $(2); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $(3) $$step; then echo "+++ $$step: passed"; \
	  else echo "--- $$step: FAILED"; fi; \
	done > $(CI_DIR)/$(1).log 2>&1
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco2-rtl > $(CI_DIR)/rtl.log 2>&1 || { cat $(CI_DIR)/rtl.log; echo "0 passed, 1 failed"; exit 1; }
	@{ $(call ci_lane,function,$(CI_FUNCTION_STEPS),-o $(ECO_STAMPS)/rtl.done -o $(ECO2_STAMPS)/rtl.done); } & \
	{ $(call ci_lane,flow,$(CI_FLOW_STEPS)); } & \
	wait
	@cat $(CI_DIR)/function.log $(CI_DIR)/flow.log
	@passed=$$(cat $(CI_DIR)/*.log | grep -c '^+++ ci-[a-z0-9-]*: passed$$'); \
	failed=$$(cat $(CI_DIR)/*.log | grep -c '^--- ci-[a-z0-9-]*: FAILED$$'); \
	expected=$(words $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)); \
	test $$((passed + failed)) -eq $$expected || { echo "ci: $$((passed + failed)) of $$expected steps reported"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/cfp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-flow: $(FINAL_DEF) $(FINAL_GDS)

ci-early: $(PLACE_DEF)
	signoff run signoff/cfp.toml --early $(PLACE_DEF) --out build/signoff/ci-early

ci-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --netlist $(NETLIST)

ci-routed: $(FINAL_DEF)
	python3 scripts/check_flow.py --logs $(FLOW_WORK)/logs/asap7/cfp/base --def $(FINAL_DEF)
	$(MAKE) --no-print-directory check-m7

ci-equiv: $(FINAL_EQUIV)

ci-eco-function: $(ECO_STAMPS)/rtl.done
	signoff run signoff/cfp_eco1.toml --only lock,design,bench,mutants --out build/signoff/ci-eco-function

ci-eco-routed: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

ci-eco2-function: $(ECO2_STAMPS)/rtl.done
	signoff run signoff/cfp_eco2.toml --only lock,design,bench,mutants --out build/signoff/ci-eco2-function

ci-eco2-routed: $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS)
