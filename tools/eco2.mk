# SYNTHESIS OF ECO 2'S RTL
# The same script and constraints as the released netlist.
ECO2_SYNTH_DIR := $(patsubst %/,%,$(dir $(ECO2_NETLIST)))

$(ECO2_STAMPS)/synth.sha256: $(ECO2_STAMPS)/rtl.done FORCE
	$(call content_stamp,$(ECO2_RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version)

$(ECO2_NETLIST): $(ECO2_STAMPS)/synth.sha256
	@mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_DIR=$(abspath $(ECO2_SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(ECO2_RTL_FILES) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO2_SYNTH_DIR)/units.rpt

# SYNTHESIZED DIFFERENCE
# Register by register, ECO 1's synthesized netlist against ECO 2's. Exit 1
# (not equivalent) is the expected answer; 2 and above leave the difference
# unknown.
ECO2_DIFF_DIR := $(patsubst %/,%,$(dir $(ECO2_DIFF_REPORT)))

$(ECO2_DIFF_REPORT): $(ECO_NETLIST) $(ECO2_NETLIST)
	rm -rf $(ECO2_DIFF_DIR)
	mkdir -p $(ECO2_DIFF_DIR)/in
	cp $(ECO_NETLIST) $(ECO2_DIFF_DIR)/in/release.v
	cp $(ECO2_NETLIST) $(ECO2_DIFF_DIR)/in/patched.v
	@printf '%s\n' \
	  "input_paths: ['in/release.v', 'in/patched.v']" \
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
	  "log_file: eqcheck.log" > $(ECO2_DIFF_DIR)/job.yaml
	cd "$$(realpath $(ECO2_DIFF_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  test $$status -le 1 || { tail -5 run.log; exit 1; }; }
	@grep -h "Verdict\|diagnosis: points" $(ECO2_DIFF_DIR)/run.log
	@mv $(ECO2_DIFF_REPORT).new $@

# ECO 2 ON RELEASE 1.3'S ROUTED DATABASE
# The same session script as ECO 1's, on ECO 1's final database, followed by
# the flow's fill, final report and GDS steps.
ECO2_LOGS := $(ECO2_FLOW_WORK)/logs/asap7/cfp/base
ECO2_ROUTE_DB := $(ECO2_RESULTS)/5_2_route.odb
ECO2_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO2_FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO2_NETLIST)) \
  -o $(ECO2_RESULTS)/1_2_yosys.v -o $(ECO2_RESULTS)/1_2_yosys.sdc

$(ECO2_STAMPS)/route.sha256: $(ECO2_EDITS) $(ECO2_STAMPS)/start.ok FORCE
	$(call content_stamp,$(ECO2_START_DEF) $(ECO2_EDITS) eco/eco.tcl flow/config.mk,laypnr --version; echo '$(ECO2_FLOW)')

$(ECO2_ROUTE_DB): $(ECO2_STAMPS)/route.sha256
	rm -rf $(ECO2_FLOW_WORK)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_FINAL_DB) $(ECO2_RESULTS)/0_release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/0_release.sdc
	cp $(ECO2_NETLIST) $(ECO2_RESULTS)/1_2_yosys.v
	cp constraints/cfp_flow.sdc $(ECO2_RESULTS)/1_2_yosys.sdc
	$(ECO2_FLOW) ECO_EDITS=$(abspath $(ECO2_EDITS)) RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_0_eco run \
	  > $(ECO2_DIR)/eco.log 2>&1 || { tail -20 $(ECO2_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(ECO2_LOGS)/5_0_eco.log
	@test "$$(tail -1 $(ECO2_LOGS)/5_0_eco.log)" = "eco: routed" || { tail -20 $(ECO2_LOGS)/5_0_eco.log; exit 1; }

$(ECO2_FINAL_DB): $(ECO2_ROUTE_DB)
	$(ECO2_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO2_DIR)/finish.log 2>&1 || { tail -20 $(ECO2_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/scan_chains.txt

$(ECO2_FINAL_DEF): $(ECO2_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO2_RESULTS)/6_final.gds $@

$(ECO2_OUTLINE_DEF): $(ECO2_FINAL_DB)
	DB=$(ECO2_RESULTS)/6_1_fill.odb DEF=$(abspath $@) laypnr -exit -no_splash tools/write_def.tcl > $(ECO2_DIR)/outline_def.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/outline_def.log; exit 1; }
