# ECO 3 DERIVED FROM SYNTHESIS: ROUTING AND PROOF
# The derived edits (mk/eco3_derived.mk) run through the same metal-only
# session as ECO 3, on a copy of release 2.0's database, and the flow's
# fill, report and GDS steps follow. The routed netlist is then proved equal
# to ECO3D_GOLDEN: for ECO 3 the released ECO 3 layout's netlist, which
# sign-off proved against the patched RTL. Both lose scan_out, where the
# chains end; a new flop is another spare in each, so registers are compared
# after the reset.
ECO3D_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO3D_FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO3D_SYNTH)) \
  -o $(ECO3D_RESULTS)/1_2_yosys.v -o $(ECO3D_RESULTS)/1_2_yosys.sdc

$(ECO3D_STAMPS)/route.sha256: $(ECO3D_EDITS) $(ECO3_STAMPS)/start.ok FORCE
	$(call content_stamp,$(FINAL_DEF) $(ECO3D_EDITS) eco/metal_eco.tcl flow/config.mk,laypnr --version; echo '$(ECO3D_FLOW)')

$(ECO3D_RESULTS)/5_2_route.odb: $(ECO3D_STAMPS)/route.sha256 $(ECO3D_SYNTH)
	rm -rf $(ECO3D_FLOW_WORK)
	mkdir -p $(ECO3D_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(ECO3D_RESULTS)/0_base.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO3D_RESULTS)/0_base.sdc
	cp $(ECO3D_SYNTH) $(ECO3D_RESULTS)/1_2_yosys.v
	cp constraints/cfp_flow.sdc $(ECO3D_RESULTS)/1_2_yosys.sdc
	$(ECO3D_FLOW) ECO_EDITS=$(abspath $(ECO3D_EDITS)) RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=5_0_eco run \
	  > $(ECO3D_DIR)/eco.log 2>&1 || { tail -20 $(ECO3D_DIR)/eco.log; exit 1; }
	@grep "^eco:\|Number of violations" $(ECO3D_LOGS)/5_0_eco.log
	@test "$$(tail -1 $(ECO3D_LOGS)/5_0_eco.log)" = "eco: routed" || { tail -20 $(ECO3D_LOGS)/5_0_eco.log; exit 1; }

$(ECO3D_RESULTS)/6_final.odb: $(ECO3D_RESULTS)/5_2_route.odb
	$(ECO3D_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO3D_DIR)/finish.log 2>&1 || { tail -20 $(ECO3D_DIR)/finish.log; exit 1; }

$(ECO3D_EQUIV): $(ECO3D_RESULTS)/6_final.odb $(ECO3D_GOLDEN_DEP) scripts/strip_scan_out.py
	rm -rf $(ECO3D_EQUIV_DIR)
	mkdir -p $(ECO3D_EQUIV_DIR)/in
	python3 scripts/strip_scan_out.py $(ECO3D_GOLDEN) $(ECO3D_EQUIV_DIR)/in/golden.v
	python3 scripts/strip_scan_out.py $(ECO3D_RESULTS)/6_final.v $(ECO3D_EQUIV_DIR)/in/derived.v
	@printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/derived.v']" \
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
	  "log_file: eqcheck.log" > $(ECO3D_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(ECO3D_EQUIV_DIR))" && eqcheck --config job.yaml
	@touch $@

.PHONY: eco3-derived
eco3-derived: $(ECO3D_EQUIV)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); summary = json.load(open(sys.argv[2])); \
	  print("eco3-derived: %d spare gates, %d spare flops, %d pins moved, %d gates left dead, %d nets rerouted" % \
	  (report["spare_gates"], report["spare_flops"], report["pins_moved"], len(report["dead_gates"]), \
	  summary["nets_rerouted_predicted"]))' $(ECO3D_PATCH_DIR)/derive_report.json $(ECO3D_SUMMARY)

# The second change's RTL for the derivation (mk/eco3_derived.mk), with the
# same synthesis script.
$(DERIVE_CHECK_DIR)/stamps/synth.sha256: $(DERIVE_CHECK_DIR)/stamps/rtl.done FORCE
	$(call content_stamp,$(DERIVE_CHECK_RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version)

$(DERIVE_CHECK_NETLIST): $(DERIVE_CHECK_DIR)/stamps/synth.sha256
	@mkdir -p $(@D)
	SYNTH_DIR=$(abspath $(@D)) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(DERIVE_CHECK_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
