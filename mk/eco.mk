# FUNCTIONAL ECO 1
# The patched RTL is a copy of rtl/ with eco/rtl.patch applied. rtl/ stays as
# released, so that the base layout rebuilds from it unchanged.
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco-rtl
eco-rtl: $(ECO_STAMPS)/rtl.done

$(ECO_STAMPS)/rtl.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) eco/rtl.patch,true)

$(ECO_STAMPS)/rtl.done: $(ECO_STAMPS)/rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	patch --quiet --forward -d $(ECO_DIR) -p0 < eco/rtl.patch
	@touch $@

$(ECO_RTL_FILES): $(ECO_STAMPS)/rtl.done

# START OF THE ECO
# The released routed layout, rebuilt by make from rtl/ and checked against
# the hash of release 1.2's DEF.
ECO_START_DEF := $(FINAL_DEF)

$(ECO_STAMPS)/start.ok: $(FINAL_DEF) $(FINAL_DB) eco/release_1_2_def.sha256
	@mkdir -p $(@D)
	sha256sum --check --quiet eco/release_1_2_def.sha256 \
	  || { echo "eco: the base layout is not release 1.2's"; exit 1; }
	@touch $@

# CONE PATCH
# Library cells' functions for the cone copy, at one corner.
ECO_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_SUMMARY := $(ECO_PATCH_DIR)/summary.json

$(ECO_EDITS) $(ECO_SUMMARY) &: $(ECO_DIFF_REPORT) $(ECO_NETLIST) $(ECO_STAMPS)/start.ok eco/cone_patch.py
	@mkdir -p $(ECO_PATCH_DIR)
	python3 eco/cone_patch.py --report $(ECO_DIFF_REPORT) --patched $(ECO_NETLIST) \
	  --layout $(RESULTS)/6_final.v --layout-def $(ECO_START_DEF) --liberty $(ECO_LIBERTY) \
	  --tcl $(ECO_EDITS) --summary $(ECO_SUMMARY)

.PHONY: eco-patch eco eco-final
eco-patch: $(ECO_EDITS)
eco: eco-final
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# OWN CHECKS ON THE ECO LAYOUT
# Every own check, with the patched RTL in the simulations and the ECO's
# netlist, chains and layout in the others.
.PHONY: eco-checks
# The ECO's bench runs come along: from zeros, from 16 random starts and
# from unknown values, the reset-order runs included.
eco-checks: $(ECO_FINAL_DEF) $(ECO_OUTLINE_DEF) $(ECO_STAMPS)/rtl.done
	status=0; \
	$(MAKE) --no-print-directory -k checks CHECK_DIR=build/checks_eco1 CHECK_RTL=$(ECO_RTL_DIR) \
	  CHECK_DEF=$(ECO_FINAL_DEF) CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_NETLIST=$(ECO_RESULTS)/6_final.v \
	  CHECK_CHAINS=$(ECO_RESULTS)/scan_chains.txt CHECK_OUTLINE_DEF=$(ECO_OUTLINE_DEF) \
	  CHECK_OUTLINE_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory -k eco-bench eco-bench-random eco-bench-unknown || status=1; \
	exit $$status

# PICTURE OF THE CHANGE
# The new cells, the swept cell's place and the wires of every net that gained
# or lost a pin, 8 um around them.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_cells.png

$(ECO_DIR)/eco_cells.png: $(ECO_FINAL_DEF) $(ECO_SUMMARY) eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO_FINAL_DEF) $(ECO_START_DEF) $(ECO_SUMMARY) $@ --margin 8

# RING RESET TO THE SHADOW DECISION
# The mask needs the ring reset pin to reach shadow_take well within the
# 2.7 ns from a core release to the core's first sample. A report, not a
# check: the path on sign-off's slow-corner parasitics of the ECO layout.
.PHONY: eco-set-arc
eco-set-arc: $(ECO_DIR)/set_arc_path.rpt

$(ECO_DIR)/set_arc_path.rpt: $(ECO_FINAL_DEF) eco/set_arc_path.tcl build/signoff/cfp_eco1/parasitics/SS.spef
	SET_ARC_LIBS="$(filter-out %fakeram_256x128.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
	  SET_ARC_NETLIST=$(ECO_RESULTS)/6_final.v SET_ARC_SPEF=build/signoff/cfp_eco1/parasitics/SS.spef \
	  SET_ARC_SDC=constraints/cfp_func.sdc sta -no_splash -exit eco/set_arc_path.tcl > $@.new 2>&1
	@grep -q "data arrival time" $@.new || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "u_stage2/QN|shadow_take.*/D|data arrival" $@
