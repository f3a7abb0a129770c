.DELETE_ON_ERROR:

.PHONY: all synth equiv floorplan place cts route final signoff early bench model clean
all: final

include tools/tools.mk
include mk/checks.mk

# The testbench and model rules come with the simulator's own make include.
ifneq ($(wildcard tools/sim.mk),)
include tools/sim.mk
else
bench model:
	@echo "$@: tools/sim.mk is missing" >&2; exit 1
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
signoff: final
	signoff run signoff/cfp.toml

early: $(FLOORPLAN_DEF)
	signoff run signoff/cfp.toml --early $(FLOORPLAN_DEF)

clean:
	rm -rf $(BUILD)
