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

# SUPPLY CONNECTIONS OF THE ROUTED DATABASE
# check_power_grid only sees the instances on a net, so a pin taken off its
# net passes it, and flow/supply_check.tcl also walks every supply pin. The
# verdict comes from the report and the session's log alone, so a session
# that stops, times out or writes a line that scripts/check_supply.py cannot
# read fails the step.
SUPPLY_DB ?= $(FINAL_DB)
SUPPLY_DIR ?= $(BUILD)/supply
SUPPLY_SRAMS := 18
SUPPLY_THREADS := 2
SUPPLY_TIMEOUT := 600

.PHONY: supply-check
supply-check: $(SUPPLY_DB) flow/supply_check.tcl scripts/check_supply.py
	rm -rf $(SUPPLY_DIR)
	mkdir -p $(SUPPLY_DIR)
	SUPPLY_DB=$(abspath $(SUPPLY_DB)) SUPPLY_DIR=$(abspath $(SUPPLY_DIR)) SUPPLY_REPORT=$(abspath $(SUPPLY_DIR))/supply.rpt \
	  timeout $(SUPPLY_TIMEOUT) laypnr -threads $(SUPPLY_THREADS) -exit -no_splash flow/supply_check.tcl \
	  > $(SUPPLY_DIR)/supply.log 2>&1 \
	  || { status=$$?; tail -5 $(SUPPLY_DIR)/supply.log; echo "supply: FAIL, laypnr ended with status $$status"; exit 1; }
	python3 scripts/check_supply.py $(SUPPLY_DIR)/supply.rpt --srams $(SUPPLY_SRAMS)
	@for net in VDD VSS; do \
	  grep -q "^\[INFO PSM-0040\] All shapes on net $$net are connected\.$$" $(SUPPLY_DIR)/supply.log \
	    || { echo "supply: FAIL, the log does not show the $$net grid connected"; exit 1; }; \
	done

# SPOILT DATABASES
# Copies of the routed database, each of which must fail the check for the
# reason that grep finds: the first SRAM's VDD or VSS pin taken off its net,
# and the only via of one VDD or VSS rail segment removed. Each copy is
# deleted once checked.
SUPPLY_SPOILT_DIR := $(BUILD)/spoilt/supply
SUPPLY_SPOILS := pin_VDD pin_VSS split_VDD split_VSS
SUPPLY_SPOILT := $(foreach spoil,$(SUPPLY_SPOILS),$(SUPPLY_SPOILT_DIR)/$(spoil).log)
supply_reason_pin = supply pins of sram off their net
supply_reason_split = grid broken

$(SUPPLY_SPOILT_DIR)/%.log: $(FINAL_DB) flow/supply_spoil.tcl flow/supply_check.tcl scripts/check_supply.py FORCE
	@mkdir -p $(@D)
	SUPPLY_DB=$(abspath $(FINAL_DB)) SPOIL=$(word 1,$(subst _, ,$*)) SPOIL_NET=$(word 2,$(subst _, ,$*)) \
	  SPOIL_DB=$(abspath $(@D))/$*.odb laypnr -threads $(SUPPLY_THREADS) -exit -no_splash flow/supply_spoil.tcl \
	  > $(@D)/$*_spoil.log 2>&1 || { tail -5 $(@D)/$*_spoil.log; exit 1; }
	grep "^spoilt:" $(@D)/$*_spoil.log > $@.new
	! $(MAKE) --no-print-directory supply-check SUPPLY_DB=$(@D)/$*.odb SUPPLY_DIR=$(@D)/$* >> $@.new 2>&1
	rm $(@D)/$*.odb
	grep "$(supply_reason_$(word 1,$(subst _, ,$*)))" $@.new
	@mv $@.new $@
