# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the base netlist.
ECO_SYNTH_DIR := $(patsubst %/,%,$(dir $(ECO_NETLIST)))

$(ECO_STAMPS)/synth.sha256: $(ECO_STAMPS)/rtl.done FORCE
	$(call content_stamp,$(ECO_RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/units.rpt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# SYNTHESIZED DIFFERENCE
# Register by register, the base netlist against the patched one. The
# registers whose next state differs, and the clock gates whose enable
# differs, are the ECO's. Exit 1 (not equivalent) is the expected answer; 2
# and above leave the difference unknown. test_mode is left free, so that a
# change to a test-mode term shows as a difference too.
ECO_DIFF_DIR := $(patsubst %/,%,$(dir $(ECO_DIFF_REPORT)))

$(ECO_DIFF_REPORT): $(NETLIST) $(ECO_NETLIST)
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	cp $(NETLIST) $(ECO_DIFF_DIR)/in/base.v
	cp $(ECO_NETLIST) $(ECO_DIFF_DIR)/in/patched.v
	@printf '%s\n' \
	  "input_paths: ['in/base.v', 'in/patched.v']" \
	  "verilog_design1_top: 'cfp'" \
	  "verilog_design2_top: 'cfp'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(FINAL_LIBS)))]" \
	  "registers: paired" \
	  "clock: [clk_core, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json.new" \
	  "log_file: eqcheck.log" > $(ECO_DIFF_DIR)/job.yaml
	cd "$$(realpath $(ECO_DIFF_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  test $$status -le 1 || { tail -5 run.log; exit 1; }; }
	@grep -h "Verdict\|diagnosis: points" $(ECO_DIFF_DIR)/run.log
	@mv $(ECO_DIFF_REPORT).new $@

.PHONY: eco-difference
eco-difference: $(ECO_DIFF_REPORT)

# ECO ON THE ROUTED DATABASE
# eco/eco.tcl edits, places and routes in a session of its own, and the
# flow's fill, final report and GDS steps follow on the result. The session's
# last line is checked, since the flow's run target keeps only its log.
ECO_LOGS := $(ECO_FLOW_WORK)/logs/asap7/cfp/base
ECO_ROUTE_DB := $(ECO_RESULTS)/5_2_route.odb
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

$(ECO_STAMPS)/route.sha256: $(ECO_EDITS) $(ECO_STAMPS)/start.ok FORCE
	$(call content_stamp,$(ECO_START_DEF) $(ECO_EDITS) eco/eco.tcl flow/config.mk,laypnr --version; echo '$(ECO_FLOW)')

$(ECO_ROUTE_DB): $(ECO_STAMPS)/route.sha256
	rm -rf $(ECO_FLOW_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(FINAL_DB) $(ECO_RESULTS)/0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/0_base.sdc
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp constraints/cfp_flow.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_FLOW) ECO_EDITS=$(abspath $(ECO_EDITS)) RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_0_eco run \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_LOGS)/5_0_eco.log
	@test "$$(tail -1 $(ECO_LOGS)/5_0_eco.log)" = "eco: routed" || { tail -20 $(ECO_LOGS)/5_0_eco.log; exit 1; }

$(ECO_FINAL_DB): $(ECO_ROUTE_DB)
	$(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

$(ECO_FINAL_DEF): $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.gds $@

# The ECO's layout before the final report takes the routing obstructions
# off, for the floorplan check, which reads the M7 reservation from them.
$(ECO_OUTLINE_DEF): $(ECO_FINAL_DB)
	DB=$(ECO_RESULTS)/6_1_fill.odb DEF=$(abspath $@) laypnr -exit -no_splash tools/write_def.tcl > $(ECO_DIR)/outline_def.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/outline_def.log; exit 1; }
