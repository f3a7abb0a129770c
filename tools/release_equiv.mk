# EQUIVALENCE WITH RELEASE 1.4
# Release 1.4's RTL is release 1.2's rtl/ with the two ECO patches, all taken
# from the release commit. The synthesized netlist of rtl/ is proved against
# it with scan_en and test_mode free, so that the test-mode term of the ring
# reset mask is compared too.
RELEASE_1_4_COMMIT := 61dc3fd
RELEASE_EQUIV_DIR := $(BUILD)/release_equiv
RELEASE_EQUIV_PASS := $(RELEASE_EQUIV_DIR)/pass
RELEASE_RTL_FILES = $(patsubst rtl/%,$(RELEASE_EQUIV_DIR)/release_1_4/rtl/%,$(RTL_FILES))

.PHONY: release-equiv
release-equiv: $(RELEASE_EQUIV_PASS)

$(RELEASE_EQUIV_PASS): $(NETLIST)
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/release_1_4 $(RELEASE_EQUIV_DIR)/in
	git archive $(RELEASE_1_4_COMMIT) rtl eco/rtl.patch eco2/rtl.patch | tar -x -C $(RELEASE_EQUIV_DIR)/release_1_4
	cd $(RELEASE_EQUIV_DIR)/release_1_4 && patch -p0 -s < eco/rtl.patch && patch -p0 -s < eco2/rtl.patch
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
