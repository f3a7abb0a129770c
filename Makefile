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
# The released layout and its ECO are signed off one after the other, and the
# own checks run on the ECO's layout. Every step runs even when one before it
# fails, so that every miss of one run is known.
# SIGNOFF_ARGS passes options such as --record or -j to the command.
SIGNOFF_ARGS ?=
signoff: final eco-final
	status=0; \
	signoff run signoff/cfp.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/cfp_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

early: $(FLOORPLAN_DEF)
	signoff run signoff/cfp.toml --early $(FLOORPLAN_DEF)

clean:
	rm -rf $(BUILD)

# CI
.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-routed ci-equiv ci-eco-function ci-eco-routed
CI_STEPS := ci-function ci-flow ci-early ci-floorplan ci-routed ci-equiv ci-eco-function ci-eco-routed

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "--- $$step: FAILED"; fi; \
	done; \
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
