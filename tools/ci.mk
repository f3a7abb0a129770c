# PLACED LAYOUT FOR THE EARLY SIGN-OFF AND THE FLOORPLAN CHECK
PLACE_DEF := $(BUILD)/place.def

$(PLACE_DEF): $(PLACE_DB)
	DB=$< DEF=$(abspath $@) laypnr -exit -no_splash tools/write_def.tcl > $(BUILD)/place_def.log 2>&1 \
	  || { tail -20 $(BUILD)/place_def.log; exit 1; }

# EQUIVALENCE OF THE ROUTED NETLIST WITH THE RTL
# The routed netlist is proved against the synthesized one, which equiv proves
# against the RTL. Taken straight against the RTL, the checker found no partner
# for the register copies of flow/clone_registers.tcl and ran out of time. The
# two proofs chain only if the layout was made from the proved netlist, so the
# flow's copy of it is compared first. Both netlists lose scan_out in a copy,
# since the chains end there. The checker refuses inputs through a link and in
# its working folder.
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_EQUIV_DIR := $(BUILD)/equiv_final
FINAL_EQUIV := $(FINAL_EQUIV_DIR)/pass
FINAL_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

$(FINAL_EQUIV): $(EQUIV_PASS) $(FINAL_DB) scripts/strip_scan_out.py
	rm -rf $(FINAL_EQUIV_DIR)
	mkdir -p $(FINAL_EQUIV_DIR)/in
	cmp $(NETLIST) $(RESULTS)/1_2_yosys.v
	python3 scripts/strip_scan_out.py $(NETLIST) $(FINAL_EQUIV_DIR)/in/synth.v
	python3 scripts/strip_scan_out.py $(FINAL_NETLIST) $(FINAL_EQUIV_DIR)/in/cfp.v
	@printf '%s\n' \
	  "input_paths: ['in/synth.v', 'in/cfp.v']" \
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
	  "log_file: eqcheck.log" > $(FINAL_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(FINAL_EQUIV_DIR))" && eqcheck --config job.yaml
	@touch $@

# TOOLS ON THE MACHINE
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; exit 1; }; \
	done
