# METAL-ONLY ECO: SYNTHESIS, ROUTING AND PROOF
# The patched copy (mk/metal_eco.mk) goes through the released synthesis
# script and constraints.
$(ECO_STAMPS)/synth.sha256: $(ECO_STAMPS)/rtl.done FORCE
	$(call content_stamp,$(ECO_RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version; echo CORE_PERIOD=$(CORE_PERIOD))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	SYNTH_DIR=$(abspath $(@D)) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

# eco/metal_eco.tcl runs in the flow's environment on a copy of the released
# database after fill, and the flow's fill, report and GDS steps follow.
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

$(ECO_STAMPS)/route.sha256: $(ECO_EDITS) $(ECO_STAMPS)/start.ok FORCE
	$(call content_stamp,$(FINAL_DEF) $(ECO_EDITS) eco/metal_eco.tcl flow/config.mk,laypnr --version; echo '$(ECO_FLOW)'; echo CORE_PERIOD=$(CORE_PERIOD))

$(ECO_ROUTE_DB): $(ECO_STAMPS)/route.sha256 $(ECO_NETLIST)
	rm -rf $(ECO_FLOW_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/0_base.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/0_base.sdc
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp constraints/cfp_flow.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_FLOW) ECO_EDITS=$(abspath $(ECO_EDITS)) RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=5_0_eco run \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:\|Number of violations" $(ECO_LOGS)/5_0_eco.log
	@test "$$(tail -1 $(ECO_LOGS)/5_0_eco.log)" = "eco: routed" || { tail -20 $(ECO_LOGS)/5_0_eco.log; exit 1; }

$(ECO_FINAL_DB): $(ECO_ROUTE_DB)
	$(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }

# The routed netlist against the patched netlist. Both lose scan_out, where
# the chains end, and a new flop is another spare in the layout, so registers
# are compared after the reset.
$(ECO_EQUIV): $(ECO_FINAL_DB) $(ECO_NETLIST) scripts/strip_scan_out.py
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	python3 scripts/strip_scan_out.py $(ECO_NETLIST) $(ECO_EQUIV_DIR)/in/golden.v
	python3 scripts/strip_scan_out.py $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/in/routed.v
	@printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/routed.v']" \
	  "verilog_design1_top: 'cfp'" \
	  "verilog_design2_top: 'cfp'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(FINAL_LIBS)))]" \
	  "mode: reset" \
	  "registers: free" \
	  "reset: {core_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 6" \
	  "settle_on: each_clock" \
	  "clock: [clk_core, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQUIV_DIR))" && eqcheck --config job.yaml
	@touch $@
