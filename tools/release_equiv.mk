# EQUIVALENCE WITH RELEASE 2.1
# Release 2.1's RTL is release 2.0's rtl/ with the ECO 3 patch, both taken
# from the release commit. The synthesized netlist of rtl/ is proved against
# it with scan_en and test_mode free, so that the test-mode paths are compared
# too.
RELEASE_2_1_COMMIT := b4aa2b5
RELEASE_EQUIV_DIR := $(BUILD)/release_equiv
RELEASE_EQUIV_PASS := $(RELEASE_EQUIV_DIR)/pass
RELEASE_RTL_FILES = $(patsubst rtl/%,$(RELEASE_EQUIV_DIR)/release_2_1/rtl/%,$(RTL_FILES))

.PHONY: release-equiv
release-equiv: $(RELEASE_EQUIV_PASS)

$(RELEASE_EQUIV_PASS): $(NETLIST)
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/release_2_1 $(RELEASE_EQUIV_DIR)/in
	git archive $(RELEASE_2_1_COMMIT) rtl eco/eco3.patch | tar -x -C $(RELEASE_EQUIV_DIR)/release_2_1
	cd $(RELEASE_EQUIV_DIR)/release_2_1 && patch -p0 -s < eco/eco3.patch
	gatesyn ref --top cfp $(addprefix --lib ,$(SLOW_LIBS)) -o $(RELEASE_EQUIV_DIR)/in/release.v \
	  --findings $(RELEASE_EQUIV_DIR)/in/release.found $(RELEASE_RTL_FILES) > $(RELEASE_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(RELEASE_EQUIV_DIR)/ref.log; exit 1; }
	cp $(NETLIST) $(RELEASE_EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(RELEASE_EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/release.v', 'in/release.v.boxes']" \
	  "  - ['in/netlist.v', 'in/release.v.boxes']" \
	  "verilog_design1_top: 'cfp'" \
	  "verilog_design2_top: 'cfp'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, ring_clk]" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(RELEASE_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(RELEASE_EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(RELEASE_EQUIV_DIR)/run.log
	@touch $@
