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
# inputs' dates, so a fresh checkout or a touched file redoes nothing. The
# checkout's own path is taken out of what is hashed, so that a second
# checkout linked to the same build folder finds the same stamps.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } | sed 's|$(CURDIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) constraints/cfp_func.sdc tools/synth.tcl,gatesyn --version; echo CORE_PERIOD=$(CORE_PERIOD))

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

FLOW_INPUTS := $(filter-out flow/views.tcl flow/clock_report.tcl flow/two_copies.tcl flow/path_report.tcl flow/layout_units.py flow/picture.tcl flow/supply_check.tcl flow/supply_spoil.tcl constraints/cfp_views.sdc,$(sort $(wildcard constraints/*.sdc flow/*.mk flow/*.tcl flow/*.py tools/hooks/*.tcl)))

$(STAMPS)/flow.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOW_INPUTS),laypnr --version; echo '$(FLOW)'; echo CORE_PERIOD=$(CORE_PERIOD))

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
# Every view is taken from one routed layout: VIEWS_DB, with the DEF and GDS
# written from it (VIEWS_DEF, VIEWS_GDS), and sign-off's 1.6 GHz run on that
# DEF (VIEWS_SIGNOFF). The released views come from the base layout. Each
# Liberty is written by a session of its own with one corner's libraries. The
# checks of the views run on spoilt copies too, and the build stops if one of
# them passes there.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DB ?= $(FINAL_DB)
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SIGNOFF ?= build/signoff/cfp_1600
VIEWS_THREADS := 2
VIEWS_LAYPNR := VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  laypnr -threads $(VIEWS_THREADS) -exit -no_splash
VIEWS_STA := VIEWS_DIR=$(abspath $(VIEWS_DIR)) sta -no_splash -exit
VIEWS_PLATFORM_LIBS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK)
VIEWS_LIBS_ss := WC_NLDM_LIB_FILES
VIEWS_LIBS_ff := BC_NLDM_LIB_FILES
views_libs = VIEWS_LIBS="$$($(VIEWS_PLATFORM_LIBS) print-$(VIEWS_LIBS_$(1)) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')"

# Tolerances of the models against sign-off (cfp integration, section Views)
VIEWS_TOLERANCE := 15
VIEWS_MEDIAN := 2

# Speed grades, by clk_core frequency, with the period (ps) of each
VIEWS_GRADES := 1600 1470
VIEWS_PERIOD_1600 := 625
VIEWS_PERIOD_1470 := 680

VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff
VIEWS_HANDOFF := $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(grade)_$(mode)))
VIEWS_FILES := cfp.gds cfp.lef cfp.v cfp.spef $(foreach corner,$(VIEWS_CORNERS),cfp_$(corner).lib) \
  $(foreach handoff,$(VIEWS_HANDOFF),cfp_$(handoff).sdc)
VIEWS_REPORTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),clocks_$(mode)_$(corner).tsv)) \
  $(foreach corner,$(VIEWS_CORNERS),signoff_reference_$(corner).tsv) \
  abstract_m7.log spef_check.log $(foreach handoff,$(VIEWS_HANDOFF),sdc_check_$(handoff).log) \
  $(foreach corner,$(VIEWS_CORNERS),liberty_$(corner).log) \
  $(addprefix spoilt/,abstract_m7.log spef_check.log sdc_check.log sdc_period.log liberty.log clocks.log)

# The block stays pin-compatible with release 1.2, so its LEF must be release
# 1.2's. An ECO keeps the block's abstract, so views taken from an ECO's
# layout must also have the base layout's LEF.
VIEWS_REPORTS += lef_release.log
ifneq ($(abspath $(VIEWS_DB)),$(abspath $(FINAL_DB)))
VIEWS_REPORTS += lef_base.log
endif

.PHONY: views layout-picture
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) $(VIEWS_REPORTS))

$(VIEWS_DIR)/cfp.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# LAYOUT VIEWS
$(VIEWS_DIR)/cfp.lef $(VIEWS_DIR)/cfp.v &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=layout $(VIEWS_LAYPNR) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/layout.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/layout.log

# PARASITICS
# laypnr's own extraction of the same layout and rules gave 9.5% more wire
# capacitance than the extraction that sign-off reads, so OpenROAD extracts
# the routed DEF (runs/views_extraction.rst).
VIEWS_LEFS = VIEWS_LEFS="$$($(VIEWS_PLATFORM_LIBS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"
$(VIEWS_DIR)/cfp.spef: $(VIEWS_DEF) flow/views.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=parasitics VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  VIEWS_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(VIEWS_LEFS) $(call views_libs,ss) \
	  openroad -threads $(VIEWS_THREADS) -exit -no_splash flow/views.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/parasitics.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/parasitics.log

# The base layout's LEF, written the same way, for views of an ECO's layout
VIEWS_BASE_DIR := $(VIEWS_DIR)/base

$(VIEWS_BASE_DIR)/cfp.lef: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=layout VIEWS_DB=$(abspath $(FINAL_DB)) VIEWS_DIR=$(abspath $(@D)) \
	  laypnr -threads $(VIEWS_THREADS) -exit -no_splash flow/views.tcl > $(@D)/layout.log 2>&1 \
	  || { tail -20 $(@D)/layout.log; exit 1; }

# flow/release_1_2_lef.sha256 is the hash of the LEF that make views wrote at
# release 1.2 (commit 6319472).
$(VIEWS_DIR)/lef_release.log: $(VIEWS_DIR)/cfp.lef flow/release_1_2_lef.sha256
	cd $(VIEWS_DIR) && sha256sum --check --strict $(abspath flow/release_1_2_lef.sha256) > lef_release.log.new 2>&1 \
	  || { echo "views: the LEF differs from release 1.2's"; cat lef_release.log.new; exit 1; }
	@echo "views: LEF equal to release 1.2's, $$(wc -l < $<) lines" >> $@.new
	@mv $@.new $@
	@cat $@

$(VIEWS_DIR)/lef_base.log: $(VIEWS_DIR)/cfp.lef $(VIEWS_BASE_DIR)/cfp.lef
	cmp $^ > $@.new 2>&1 || { echo "views: the LEF differs from the base layout's"; cat $@.new; exit 1; }
	@echo "views: LEF equal to the base layout's, $$(wc -l < $<) lines" >> $@.new
	@mv $@.new $@
	@cat $@

$(VIEWS_DIR)/abstract_m7.log: $(VIEWS_DIR)/cfp.lef $(VIEWS_DEF) scripts/check_abstract_m7.py flow/reserve_m7.tcl
	python3 scripts/check_abstract_m7.py $< --layout $(VIEWS_DEF) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# CLOCK ARRIVALS
# One session for each mode and corner, named clocks_MODE_CORNER
$(VIEWS_DIR)/clocks_%.tsv: $(VIEWS_DIR)/cfp.spef flow/clock_report.tcl $(foreach mode,$(VIEWS_MODES),constraints/cfp_$(mode).sdc)
	CLOCK_MODE=$(firstword $(subst _, ,$*)) CLOCK_CORNER=$(lastword $(subst _, ,$*)) \
	  CLOCK_SDC=$(abspath constraints/cfp_$(firstword $(subst _, ,$*)).sdc) CLOCK_REPORT=$(abspath $@) \
	  $(call views_libs,$(lastword $(subst _, ,$*))) \
	  $(VIEWS_LAYPNR) flow/clock_report.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

# CONSTRAINTS
# One file for each grade and mode, named cfp_GRADE_MODE, with the grade's
# period written in. The port budgets count from the clock arrivals of this
# layout, which do not depend on the period.
define views_handoff_sdc
$(VIEWS_DIR)/cfp_$(1)_%.sdc: constraints/cfp_%.sdc $(VIEWS_DIR)/clocks_%_ss.tsv $(VIEWS_DIR)/clocks_%_ff.tsv \
    $(VIEWS_DIR)/cfp.v scripts/write_views_sdc.py
	python3 scripts/write_views_sdc.py $$< --period $(VIEWS_PERIOD_$(1)) --netlist $(VIEWS_DIR)/cfp.v \
	  --slow $(VIEWS_DIR)/clocks_$$*_ss.tsv --fast $(VIEWS_DIR)/clocks_$$*_ff.tsv --layout $(VIEWS_DB) -o $$@
endef
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_handoff_sdc,$(grade))))

# The checks run without CORE_PERIOD, so a hand-off file that still reads it fails.
VIEWS_STA_ALONE := env -u CORE_PERIOD $(VIEWS_STA)

$(VIEWS_DIR)/sdc_check_%.log: $(VIEWS_DIR)/cfp_%.sdc $(VIEWS_DIR)/cfp.v flow/views.tcl
	VIEWS_STEP=sdc_check VIEWS_CHECK_SDC=$(abspath $<) $(call views_libs,ss) \
	  $(VIEWS_STA_ALONE) flow/views.tcl > $@.new 2>&1 \
	  || { grep -v "^Warning 1212" $@.new | tail -8; exit 1; }
	@mv $@.new $@
	@grep "^views:" $@

# TIMING MODELS
# One set of models serves both grades, written from the functional
# constraints of the layout's own grade. No figure in them depends on the
# clk_core period: laypnr leaves the crossing bounds out of a model (they end
# at a clock), the reset bounds do not enter the reset pins' setup arcs, and
# the minimum period is the layout's own. Models written from the 1.6 GHz and
# the 1.47 GHz constraints are equal byte for byte at both corners. The
# fakeram model is typical only, so both corners read the same file.
VIEWS_MODEL_SDC := $(VIEWS_DIR)/cfp_1600_func.sdc

$(VIEWS_DIR)/cfp_%.lib: $(VIEWS_DIR)/cfp.spef $(VIEWS_MODEL_SDC) constraints/cfp_views.sdc flow/views.tcl
	VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_SDC=$(abspath constraints/cfp_views.sdc) \
	  VIEWS_HANDOFF_SDC=$(abspath $(VIEWS_MODEL_SDC)) $(call views_libs,$*) \
	  $(VIEWS_LAYPNR) flow/views.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }

# PARASITICS AGAINST SIGN-OFF
# The same engine, rules and DEF as sign-off's extraction, so the nets may
# differ only by the rounding of the written numbers.
VIEWS_SPEF_TOLERANCE := 0.1

$(VIEWS_DIR)/spef_check.log: $(VIEWS_DIR)/cfp.spef scripts/check_views_spef.py $(VIEWS_SIGNOFF)/report.json
	python3 scripts/check_views_spef.py $< --signoff $(VIEWS_SIGNOFF)/parasitics/SS.spef \
	  --tolerance $(VIEWS_SPEF_TOLERANCE) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# MODELS AGAINST SIGN-OFF
$(VIEWS_SIGNOFF)/report.json:
	@echo "views: no sign-off run in $(VIEWS_SIGNOFF); run it on $(VIEWS_DEF) or set VIEWS_SIGNOFF"; exit 1

$(VIEWS_DIR)/signoff_reference_%.tsv: $(VIEWS_DIR)/cfp.spef $(VIEWS_MODEL_SDC) flow/views.tcl \
    $(VIEWS_SIGNOFF)/report.json
	VIEWS_STEP=signoff_reference VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_REFERENCE=$(abspath $@) \
	  VIEWS_SIGNOFF_TSV=$(abspath $(VIEWS_SIGNOFF))/timing/func/$(subst ss,SS,$(subst ff,FF,$*))/sta.tsv \
	  $(call views_libs,$*) $(VIEWS_LAYPNR) flow/views.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

$(VIEWS_DIR)/liberty_%.log: $(VIEWS_DIR)/cfp_%.lib $(VIEWS_DIR)/cfp.lef $(VIEWS_MODEL_SDC) \
    $(VIEWS_DIR)/signoff_reference_%.tsv flow/views.tcl scripts/check_views_liberty.py
	VIEWS_STEP=liberty_check VIEWS_CORNER=$* VIEWS_HANDOFF_SDC=$(abspath $(VIEWS_MODEL_SDC)) \
	  $(call views_libs,$*) $(VIEWS_STA) flow/views.tcl > $(VIEWS_DIR)/liberty_figures_$*.log 2>&1 \
	  || { grep -v "^Warning 1212" $(VIEWS_DIR)/liberty_figures_$*.log | tail -5; exit 1; }
	python3 scripts/check_views_liberty.py $(VIEWS_DIR)/liberty_figures_$*.tsv --corner $* \
	  --signoff $(VIEWS_SIGNOFF) --reference $(VIEWS_DIR)/signoff_reference_$*.tsv --layout-def $(VIEWS_DEF) \
	  --netlist $(VIEWS_DIR)/cfp.v --tolerance $(VIEWS_TOLERANCE) --median $(VIEWS_MEDIAN) > $@.new \
	  || { tail -4 $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# CHECKS ON SPOILT VIEWS
# Each must fail, for the reason shown by the line that grep finds: one
# reserved track blocked at mid-height, one net's capacitance 1% off, a port
# name that matches nothing, a hand-off file that reads CORE_PERIOD, the
# source written with no period and a source without CORE_PERIOD given one,
# the fast model held against the slow corner's figures, and a stopped clock.
$(VIEWS_DIR)/spoilt/abstract_m7.log: $(VIEWS_DIR)/cfp.lef $(VIEWS_DEF) scripts/check_abstract_m7.py
	@mkdir -p $(@D)
	sed '/^  OBS/,/^  END/ s/^\( *LAYER M7 ;\)$$/\1\n     RECT  19.200 100.000 19.232 101.000 ;/' $< > $(@D)/cfp.lef
	! python3 scripts/check_abstract_m7.py $(@D)/cfp.lef --layout $(VIEWS_DEF) > $@.new
	grep "track at x = 19.216 blocked" $@.new
	@mv $@.new $@

$(VIEWS_DIR)/spoilt/sdc_check.log: $(VIEWS_DIR)/cfp_1600_func.sdc $(VIEWS_DIR)/cfp.v flow/views.tcl
	@mkdir -p $(@D)
	sed 's/\[get_ports iq_ready\]/[get_ports iq_redy]/' $< > $(@D)/misspelt.sdc
	! VIEWS_STEP=sdc_check VIEWS_CHECK_SDC=$(abspath $(@D))/misspelt.sdc $(call views_libs,ss) \
	  $(VIEWS_STA_ALONE) flow/views.tcl > $@.new 2>&1
	grep "port 'iq_redy' not found" $@.new
	@mv $@.new $@

$(VIEWS_DIR)/spoilt/sdc_period.log: $(VIEWS_DIR)/cfp_1600_func.sdc $(VIEWS_DIR)/cfp.v flow/views.tcl \
    constraints/cfp_func.sdc scripts/write_views_sdc.py
	@mkdir -p $(@D)
	sed 's/-period $(VIEWS_PERIOD_1600) /-period $$::env(CORE_PERIOD) /' $< > $(@D)/period_read.sdc
	grep -q 'env(CORE_PERIOD)' $(@D)/period_read.sdc
	! VIEWS_STEP=sdc_check VIEWS_CHECK_SDC=$(abspath $(@D))/period_read.sdc $(call views_libs,ss) \
	  $(VIEWS_STA_ALONE) flow/views.tcl > $@.new 2>&1
	grep "no such variable" $@.new
	! python3 scripts/write_views_sdc.py constraints/cfp_func.sdc --netlist $(VIEWS_DIR)/cfp.v \
	  --slow $(VIEWS_DIR)/clocks_func_ss.tsv --fast $(VIEWS_DIR)/clocks_func_ff.tsv --layout $(VIEWS_DB) \
	  -o $(@D)/no_period.sdc >> $@.new
	grep "reads CORE_PERIOD, but no --period is given" $@.new
	sed 's/$$::env(CORE_PERIOD)/$(VIEWS_PERIOD_1600)/' constraints/cfp_func.sdc > $(@D)/fixed_period.sdc
	! grep -q 'env(CORE_PERIOD)' $(@D)/fixed_period.sdc
	! python3 scripts/write_views_sdc.py $(@D)/fixed_period.sdc --period $(VIEWS_PERIOD_1600) \
	  --netlist $(VIEWS_DIR)/cfp.v --slow $(VIEWS_DIR)/clocks_func_ss.tsv --fast $(VIEWS_DIR)/clocks_func_ff.tsv \
	  --layout $(VIEWS_DB) -o $(@D)/period_twice.sdc >> $@.new
	grep "reads no CORE_PERIOD" $@.new
	@mv $@.new $@

$(VIEWS_DIR)/spoilt/liberty.log: $(VIEWS_DIR)/liberty_ss.log $(VIEWS_DIR)/liberty_ff.log
	@mkdir -p $(@D)
	! python3 scripts/check_views_liberty.py $(VIEWS_DIR)/liberty_figures_ff.tsv --corner ss \
	  --signoff $(VIEWS_SIGNOFF) --reference $(VIEWS_DIR)/signoff_reference_ss.tsv --layout-def $(VIEWS_DEF) \
	  --netlist $(VIEWS_DIR)/cfp.v --tolerance $(VIEWS_TOLERANCE) --median $(VIEWS_MEDIAN) > $@.new
	grep "liberty ss: FAIL" $@.new
	@mv $@.new $@

$(VIEWS_DIR)/spoilt/spef_check.log: $(VIEWS_DIR)/spef_check.log
	@mkdir -p $(@D)
	awk '!done && /^\*D_NET/ && $$3 > 0 { $$3 = $$3 * 1.01; done = 1 } { print }' $(VIEWS_DIR)/cfp.spef > $(@D)/cfp.spef
	! python3 scripts/check_views_spef.py $(@D)/cfp.spef --signoff $(VIEWS_SIGNOFF)/parasitics/SS.spef \
	  --tolerance $(VIEWS_SPEF_TOLERANCE) > $@.new
	rm $(@D)/cfp.spef
	grep "1 nets differ by more than" $@.new
	@mv $@.new $@

$(VIEWS_DIR)/spoilt/clocks.log: $(VIEWS_DIR)/cfp.spef flow/clock_report.tcl constraints/cfp_func.sdc
	@mkdir -p $(@D)
	{ cat constraints/cfp_func.sdc; echo 'set_case_analysis 0 [get_ports clk_core]'; } > $(@D)/stopped_clock.sdc
	! CLOCK_MODE=func CLOCK_CORNER=ss CLOCK_SDC=$(abspath $(@D))/stopped_clock.sdc CLOCK_REPORT=$(abspath $(@D))/clocks.tsv \
	  $(call views_libs,ss) $(VIEWS_LAYPNR) flow/clock_report.tcl > $@.new 2>&1
	grep "register clock pins see no clock" $@.new
	@mv $@.new $@

# PICTURE OF THE UNITS
layout-picture: $(VIEWS_DIR)/layout_units.png

$(VIEWS_DIR)/layout_units.png: $(VIEWS_DEF) flow/layout_units.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/layout_units.py $< $@
