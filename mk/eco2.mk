# FUNCTIONAL ECO 2
# The patched RTL is ECO 1's patched RTL with eco2/rtl.patch applied, that is
# rtl/ with eco/rtl.patch and eco2/rtl.patch in turn. rtl/, ECO 1's patch and
# its stage stay as released, so that release 1.3's layout rebuilds unchanged.
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco2-rtl
eco2-rtl: $(ECO2_STAMPS)/rtl.done

$(ECO2_STAMPS)/rtl.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) eco/rtl.patch eco2/rtl.patch,true)

$(ECO2_STAMPS)/rtl.done: $(ECO2_STAMPS)/rtl.sha256 $(ECO_STAMPS)/rtl.done
	rm -rf $(ECO2_RTL_DIR)
	mkdir -p $(ECO2_RTL_DIR)
	cp $(ECO_RTL_FILES) $(ECO2_RTL_DIR)/
	patch --quiet --forward -d $(ECO2_DIR) -p0 < eco2/rtl.patch
	@touch $@

$(ECO2_RTL_FILES): $(ECO2_STAMPS)/rtl.done

# START OF THE ECO
# Release 1.3's routed layout, rebuilt by make through ECO 1's stage and
# checked against the hash of release 1.3's DEF.
ECO2_START_DEF := $(ECO_FINAL_DEF)

$(ECO2_STAMPS)/start.ok: $(ECO_FINAL_DEF) $(ECO_FINAL_DB) eco2/release_1_3_def.sha256
	@mkdir -p $(@D)
	sha256sum --check --quiet eco2/release_1_3_def.sha256 \
	  || { echo "eco2: the base layout is not release 1.3's"; exit 1; }
	@touch $@

# CONE PATCH
# The same cone copy as ECO 1's, from ECO 1's layout netlist.
ECO2_PATCH_DIR := $(ECO2_DIR)/patch
ECO2_EDITS := $(ECO2_PATCH_DIR)/edits.tcl
ECO2_SUMMARY := $(ECO2_PATCH_DIR)/summary.json

$(ECO2_EDITS) $(ECO2_SUMMARY) &: $(ECO2_DIFF_REPORT) $(ECO2_NETLIST) $(ECO2_STAMPS)/start.ok eco/cone_patch.py
	@mkdir -p $(ECO2_PATCH_DIR)
	python3 eco/cone_patch.py --report $(ECO2_DIFF_REPORT) --patched $(ECO2_NETLIST) \
	  --layout $(ECO_RESULTS)/6_final.v --layout-def $(ECO2_START_DEF) --liberty $(ECO_LIBERTY) \
	  --prefix eco2_ --tcl $(ECO2_EDITS) --summary $(ECO2_SUMMARY)

.PHONY: eco2-patch eco2 eco2-final
eco2-patch: $(ECO2_EDITS)
eco2: eco2-final
eco2-final: $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS)

# PICTURE OF THE CHANGE
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/eco_cells.png

$(ECO2_DIR)/eco_cells.png: $(ECO2_FINAL_DEF) $(ECO2_SUMMARY) eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO2_FINAL_DEF) $(ECO2_START_DEF) $(ECO2_SUMMARY) $@ --margin 8

# OWN CHECKS ON THE ECO 2 LAYOUT
# Every own check, with ECO 2's RTL in the simulations and its netlist, chains
# and layout in the others, and ECO 2's bench runs: the release bench and the
# reset-order runs from zeros, from 16 random starts and from unknown values,
# the handshake runs and the fetch-reset run.
.PHONY: eco2-checks
eco2-checks: $(ECO2_FINAL_DEF) $(ECO2_OUTLINE_DEF) $(ECO2_STAMPS)/rtl.done
	status=0; \
	$(MAKE) --no-print-directory -k checks CHECK_DIR=build/checks_eco2 CHECK_RTL=$(ECO2_RTL_DIR) \
	  CHECK_DEF=$(ECO2_FINAL_DEF) CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef CHECK_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  CHECK_CHAINS=$(ECO2_RESULTS)/scan_chains.txt CHECK_OUTLINE_DEF=$(ECO2_OUTLINE_DEF) \
	  CHECK_OUTLINE_NETLIST=$(ECO2_NETLIST) || status=1; \
	$(MAKE) --no-print-directory -k eco2-bench eco2-bench-random eco2-bench-unknown eco2-handshake eco2-fetch-reset \
	  || status=1; \
	exit $$status

# PATHS OF THE NEW CONES
# Setup at SS and hold at FF into every endpoint whose cone ECO 2 replaced, as
# sign-off's timer read them on the ECO 2 layout. A report, since sign-off's
# slack check already judges every path.
ECO2_SIGNOFF := build/signoff/cfp_eco2
ECO2_CONE_ENDPOINTS := u_cfg_core.state[0]$$_DFFE_PP_/D u_cfg_core.req$$_DFFE_PP_/D u_cfg_core.shadow_take$$_DFFE_PP_/D \
  u_cfg_ring.staged$$_DFFE_PP_/D u_cfg_ring.shadow_valid$$_DFFE_PP_/D u_cfg_ring.u_shadow_gate.u_icg/ENA
ECO2_LIBS_SS := $(filter-out %fakeram_256x128.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: eco2-cone-paths
eco2-cone-paths: $(ECO2_DIR)/cone_slacks.rpt

$(ECO2_DIR)/cone_slacks.rpt: $(ECO2_SIGNOFF)/report.json eco2/cone_slacks.py
	python3 eco2/cone_slacks.py $(ECO2_SIGNOFF)/timing/func $(foreach endpoint,$(ECO2_CONE_ENDPOINTS),'$(endpoint)') > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# RING RESET TO THE SHADOW DECISION
# As for ECO 1: the path through the synchronizer's set arc into shadow_take,
# on sign-off's slow-corner parasitics of the ECO 2 layout.
.PHONY: eco2-set-arc
eco2-set-arc: $(ECO2_DIR)/set_arc_path.rpt

$(ECO2_DIR)/set_arc_path.rpt: $(ECO2_FINAL_DEF) eco/set_arc_path.tcl $(ECO2_SIGNOFF)/report.json
	SET_ARC_LIBS="$(ECO2_LIBS_SS)" SET_ARC_NETLIST=$(ECO2_RESULTS)/6_final.v SET_ARC_SPEF=$(ECO2_SIGNOFF)/parasitics/SS.spef \
	  SET_ARC_SDC=constraints/cfp_func.sdc sta -no_splash -exit eco/set_arc_path.tcl > $@.new 2>&1
	@grep -q "data arrival time" $@.new || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "u_stage2/QN|shadow_take.*/D|data arrival" $@
