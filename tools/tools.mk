# THREADS
SYNTH_THREADS := 8
EQUIV_THREADS := 8
FLOW_CORES := 8

# LAYOUT OF build/cfp
BUILD := build/cfp
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/cfp.v
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/cfp/base
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB := $(RESULTS)/3_place.odb
CTS_DB := $(RESULTS)/4_cts.odb
ROUTE_DB := $(RESULTS)/5_route.odb
FINAL_DB := $(RESULTS)/6_final.odb
FLOORPLAN_DEF := $(BUILD)/floorplan.def
FINAL_DEF := $(BUILD)/final/cfp.def
FINAL_GDS := $(BUILD)/final/cfp.gds
EQUIV_PASS := $(BUILD)/equiv/pass

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/cfp_tables_pkg.sv $(filter-out rtl/cfp_tables_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# CONTENT STAMPS
# A stamp holds the hash of its inputs and of the tool's version, and is
# rewritten only when that hash changes. Targets depend on stamps, never on the
# inputs' dates, so a fresh checkout or a touched file redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version)

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# EQUIVALENCE OF THE SYNTHESIZED NETLIST
# The checker refuses inputs through a link and in its working folder, so it
# runs in the real build folder with the inputs one level down. The reference
# holds constant x (see synth/reference.found), which the netlist may fill.
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
comma := ,
empty :=
space := $(empty) $(empty)

$(EQUIV_PASS): $(NETLIST)
	@mkdir -p $(@D)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['synth/reference.v', 'synth/reference.v.boxes']" \
	  "  - ['synth/cfp.v', 'synth/reference.v.boxes']" \
	  "verilog_design1_top: 'cfp'" \
	  "verilog_design2_top: 'cfp'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['synth/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: equiv/report.json" \
	  "log_file: equiv/eqcheck.log" > $(@D)/job.yaml
	cd $(realpath $(BUILD)) && eqcheck --config equiv/job.yaml
	@touch $@

# LAYOUT
# The flow takes the netlist as it is (SYNTH_NETLIST_FILES) and runs on
# laypnr. Its own synthesis files are copied in here and marked old (-o), or
# every call of the flow would redo every stage. When the netlist, the
# constraints or the flow settings change, the flow's folder starts afresh.
# The router pads ends that meet the hold margin narrowly unless told not to.
# On the first layout with chains ordered by clock arrival, 15 ends that
# missed by under 1 ps took 3,005 buffers at global route without it.
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_CORES) \
  HOLD_REPAIR_ARGS=-hold_missed_only \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/post_detail_route.tcl) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOW_INPUTS := $(filter-out flow/views.tcl flow/picture.tcl constraints/cfp_views.sdc,$(sort $(wildcard constraints/*.sdc flow/*.mk flow/*.tcl flow/*.py tools/hooks/*.tcl)))

$(STAMPS)/flow.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOW_INPUTS),laypnr --version; echo '$(FLOW)')

$(RESULTS)/1_2_yosys.v: $(STAMPS)/flow.sha256
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/cfp_flow.sdc $(RESULTS)/1_2_yosys.sdc

$(FLOORPLAN_DB): $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

$(PLACE_DB): $(FLOORPLAN_DB)
	$(FLOW) place

$(CTS_DB): $(PLACE_DB)
	$(FLOW) cts

$(ROUTE_DB): $(CTS_DB)
	$(FLOW) route

$(FINAL_DB): $(ROUTE_DB)
	$(FLOW) finish

$(FINAL_DEF): $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS): $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@

$(FLOORPLAN_DEF): $(FLOORPLAN_DB)
	DB=$< DEF=$(abspath $@) laypnr -exit -no_splash tools/write_def.tcl > $(BUILD)/floorplan_def.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan_def.log; exit 1; }

# HAND-OFF VIEWS
# Every view is taken from one routed database (VIEWS_DB, VIEWS_GDS). Each
# Liberty is written by a session of its own with one corner's libraries, and
# a last session in sta reads both back and compares them.
VIEWS_DIR := $(BUILD)/views
VIEWS_DB ?= $(FINAL_DB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_THREADS := 2
VIEWS_SESSION := VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  laypnr -threads $(VIEWS_THREADS) -exit -no_splash flow/views.tcl
VIEWS_PLATFORM_LIBS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK)
VIEWS_LIBS_ss := WC_NLDM_LIB_FILES
VIEWS_LIBS_ff := BC_NLDM_LIB_FILES

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,cfp.gds cfp.lef cfp_ss.lib cfp_ff.lib cfp.v cfp.spef cfp.sdc liberty_check.log)

$(VIEWS_DIR)/cfp.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cfp.sdc: constraints/cfp_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cfp.lef $(VIEWS_DIR)/cfp.v $(VIEWS_DIR)/cfp.spef &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=layout RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(VIEWS_SESSION) > $(VIEWS_DIR)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/layout.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/layout.log

# The fakeram model is typical only, so both corners read the same file.
$(VIEWS_DIR)/cfp_%.lib: $(VIEWS_DIR)/cfp.spef constraints/cfp_views.sdc constraints/cfp_func.sdc
	VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_SDC=$(abspath constraints/cfp_views.sdc) \
	  CFP_CONSTRAINTS=$(abspath constraints) \
	  VIEWS_LIBS="$$($(VIEWS_PLATFORM_LIBS) print-$(VIEWS_LIBS_$*) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')" \
	  $(VIEWS_SESSION) > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }

$(VIEWS_DIR)/liberty_check.log: $(VIEWS_DIR)/cfp.lef $(VIEWS_DIR)/cfp_ss.lib $(VIEWS_DIR)/cfp_ff.lib
	VIEWS_STEP=liberty_check VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_OUTPUT=out_valid VIEWS_INPUT=iq_valid \
	  sta -no_splash -exit flow/views.tcl > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep "^views:" $@
