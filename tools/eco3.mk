# SYNTHESIS OF THE ECO 3 RTL
# The released script and constraints. Sign-off proves the metal-only layout
# against this netlist.
ECO3_NETLIST := $(ECO3_DIR)/synth/cfp.v

$(ECO3_STAMPS)/synth.sha256: $(ECO3_STAMPS)/rtl.done FORCE
	$(call content_stamp,$(ECO3_RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version)

$(ECO3_NETLIST): $(ECO3_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	SYNTH_DIR=$(abspath $(@D)) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(ECO3_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/units.rpt

.PHONY: eco3-synth
eco3-synth: $(ECO3_NETLIST)

# METAL-ONLY EDIT AND ROUTING
# eco/metal_eco.tcl runs in the flow's environment on a copy of release
# 2.0's database after fill, and the flow's fill, report and GDS steps follow.
# Fill finds no free site, so it changes nothing.
ECO3_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO3_FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO3_NETLIST)) \
  -o $(ECO3_RESULTS)/1_2_yosys.v -o $(ECO3_RESULTS)/1_2_yosys.sdc

$(ECO3_STAMPS)/route.sha256: $(ECO3_EDITS) $(ECO3_STAMPS)/start.ok FORCE
	$(call content_stamp,$(FINAL_DEF) $(ECO3_EDITS) eco/metal_eco.tcl flow/config.mk,laypnr --version; echo '$(ECO3_FLOW)')

$(ECO3_ROUTE_DB): $(ECO3_STAMPS)/route.sha256 $(ECO3_NETLIST)
	rm -rf $(ECO3_FLOW_WORK)
	mkdir -p $(ECO3_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/0_base.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/0_base.sdc
	cp $(ECO3_NETLIST) $(ECO3_RESULTS)/1_2_yosys.v
	cp constraints/cfp_flow.sdc $(ECO3_RESULTS)/1_2_yosys.sdc
	$(ECO3_FLOW) ECO_EDITS=$(abspath $(ECO3_EDITS)) RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=5_0_eco run \
	  > $(ECO3_DIR)/eco.log 2>&1 || { tail -20 $(ECO3_DIR)/eco.log; exit 1; }
	@grep "^eco:\|Number of violations" $(ECO3_LOGS)/5_0_eco.log
	@test "$$(tail -1 $(ECO3_LOGS)/5_0_eco.log)" = "eco: routed" || { tail -20 $(ECO3_LOGS)/5_0_eco.log; exit 1; }

$(ECO3_FINAL_DB): $(ECO3_ROUTE_DB)
	$(ECO3_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO3_DIR)/finish.log 2>&1 || { tail -20 $(ECO3_DIR)/finish.log; exit 1; }

# The ECO layout before the final report takes the routing obstructions off,
# for the floorplan check, which reads the M7 reservation from them.
$(ECO3_OUTLINE_DEF): $(ECO3_FINAL_DB)
	DB=$(ECO3_RESULTS)/6_1_fill.odb DEF=$(abspath $@) laypnr -exit -no_splash tools/write_def.tcl > $(ECO3_DIR)/outline_def.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/outline_def.log; exit 1; }
