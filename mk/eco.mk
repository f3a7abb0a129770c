# FUNCTIONAL ECO
# ECO_PATCH names the ECO's patch of the RTL, with paths written as
# rtl/FILE (applied with -p0). The stage patches a copy of rtl/ in build/eco
# and lays the change into the base layout's routed database, so the base
# layout keeps building from rtl/ unchanged.
ECO_PATCH ?=
ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_NETLIST := $(ECO_DIR)/synth/cfp.v
ECO_DIFF_REPORT := $(ECO_DIR)/difference/report.json
ECO_FLOW_WORK := $(abspath $(ECO_DIR)/flow)
ECO_RESULTS := $(ECO_FLOW_WORK)/results/asap7/cfp/base
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_DIR)/final/cfp.def
ECO_FINAL_GDS := $(ECO_DIR)/final/cfp.gds
ECO_OUTLINE_DEF := $(ECO_DIR)/outline.def

# Every target of the stage stops before any work when no patch is given.
ECO_GOALS := $(filter eco eco-%,$(MAKECMDGOALS))
ifneq ($(ECO_GOALS),)
ifeq ($(strip $(ECO_PATCH)),)
$(error $(firstword $(ECO_GOALS)): no ECO patch given, run make $(firstword $(ECO_GOALS)) ECO_PATCH=FILE)
endif
endif

# PATCHED RTL
# The ECO's own design.json names the patched copy, for sign-off's run on
# the ECO's layout.
.PHONY: eco-rtl
eco-rtl: $(ECO_STAMPS)/rtl.done $(ECO_DIR)/design.json

$(ECO_STAMPS)/rtl.sha256: FORCE
	@test -f "$(ECO_PATCH)" || { echo "eco: no patch file '$(ECO_PATCH)' (ECO_PATCH)"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(ECO_PATCH),true)

$(ECO_STAMPS)/rtl.done: $(ECO_STAMPS)/rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	patch --quiet --forward -d $(ECO_DIR) -p0 < $(ECO_PATCH)
	@if $(foreach file,$(RTL_FILES),cmp -s $(file) $(ECO_RTL_DIR)/$(notdir $(file)) &&) true; then \
	  echo "eco: $(ECO_PATCH) changes nothing in rtl/"; exit 1; fi
	@touch $@

$(ECO_RTL_FILES): $(ECO_STAMPS)/rtl.done

$(ECO_DIR)/design.json: design.json $(ECO_STAMPS)/rtl.done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name.split("/")[-1] for name in design["files"]]; \
	  design["inc"] = [sys.argv[1]]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_RTL_DIR) $@

# START OF THE ECO
# The base layout's final database, rebuilt by make from rtl/ and checked
# against the hash of the released DEF, which ECO_START_SHA256 holds in the
# form that sha256sum writes.
ECO_START_DEF := $(FINAL_DEF)
ECO_START_SHA256 ?= eco/release_2_0_def.sha256

$(ECO_STAMPS)/start.ok: $(FINAL_DEF) $(FINAL_DB) $(wildcard $(ECO_START_SHA256))
	@mkdir -p $(@D)
	@test -f "$(ECO_START_SHA256)" || { echo "eco: no hash of the released DEF in '$(ECO_START_SHA256)' (ECO_START_SHA256)"; exit 1; }
	sha256sum --check --quiet $(ECO_START_SHA256) \
	  || { echo "eco: $(ECO_START_DEF) is not the released layout of $(ECO_START_SHA256)"; exit 1; }
	@touch $@

# CONE PATCH
# Library cells' functions for the cone copy, at one corner. New cells and
# nets take ECO_PREFIX in their names. The spare cells (spare_*) are never
# taken as a source of a signal, since their outputs are constant, nor swept.
ECO_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_PREFIX ?= eco_
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_SUMMARY := $(ECO_PATCH_DIR)/summary.json

$(ECO_EDITS) $(ECO_SUMMARY) &: $(ECO_DIFF_REPORT) $(ECO_NETLIST) $(ECO_STAMPS)/start.ok eco/cone_patch.py
	@mkdir -p $(ECO_PATCH_DIR)
	python3 eco/cone_patch.py --report $(ECO_DIFF_REPORT) --patched $(ECO_NETLIST) \
	  --layout $(RESULTS)/6_final.v --layout-def $(ECO_START_DEF) --liberty $(ECO_LIBERTY) \
	  --prefix $(ECO_PREFIX) --tcl $(ECO_EDITS) --summary $(ECO_SUMMARY)

.PHONY: eco-patch eco
eco-patch: $(ECO_EDITS)
eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# PICTURE OF THE CHANGE
# The new cells, the swept cells' places and the wires of every net that
# gained or lost a pin, 8 um around them.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_cells.png

$(ECO_DIR)/eco_cells.png: $(ECO_FINAL_DEF) $(ECO_SUMMARY) eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO_FINAL_DEF) $(ECO_START_DEF) $(ECO_SUMMARY) $@ --margin 8

# OWN CHECKS ON THE ECO LAYOUT
# Every own check, with the patched RTL in the simulations and the ECO's
# netlist, chains and layout in the others.
.PHONY: eco-checks
eco-checks: $(ECO_FINAL_DEF) $(ECO_OUTLINE_DEF) $(ECO_STAMPS)/rtl.done
	$(MAKE) --no-print-directory -k checks CHECK_DIR=$(ECO_DIR)/checks CHECK_RTL=$(ECO_RTL_DIR) \
	  CHECK_DEF=$(ECO_FINAL_DEF) CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_NETLIST=$(ECO_RESULTS)/6_final.v \
	  CHECK_CHAINS=$(ECO_RESULTS)/scan_chains.txt CHECK_OUTLINE_DEF=$(ECO_OUTLINE_DEF) \
	  CHECK_OUTLINE_NETLIST=$(ECO_NETLIST)

# REPORTS FROM SIGN-OFF'S RUN ON THE ECO LAYOUT
# ECO_SIGNOFF is the folder of sign-off's run on the ECO's DEF. Neither
# report is a check, since sign-off's slack check already judges every path.
ECO_SIGNOFF ?= build/signoff/eco
ECO_LIBS_SS := $(filter-out %fakeram_256x128.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

$(ECO_SIGNOFF)/report.json:
	@echo "eco: no sign-off run in $(ECO_SIGNOFF); run it on $(ECO_FINAL_DEF) or set ECO_SIGNOFF"; exit 1

# Paths of the new cones: setup at SS and hold at FF into every register
# and clock-gate input that the cone patch changed
.PHONY: eco-cone-paths
eco-cone-paths: $(ECO_DIR)/cone_slacks.rpt

$(ECO_DIR)/cone_slacks.rpt: $(ECO_SIGNOFF)/report.json $(ECO_SUMMARY) eco/cone_slacks.py
	python3 eco/cone_slacks.py $(ECO_SIGNOFF)/timing/func --summary $(ECO_SUMMARY) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The ring reset's path through the synchronizer's set arc into shadow_take,
# which must arrive well within the 2.7 ns from a core release to the core's
# first sample
.PHONY: eco-set-arc
eco-set-arc: $(ECO_DIR)/set_arc_path.rpt

$(ECO_DIR)/set_arc_path.rpt: $(ECO_FINAL_DEF) eco/set_arc_path.tcl $(ECO_SIGNOFF)/report.json
	SET_ARC_LIBS="$(ECO_LIBS_SS)" SET_ARC_NETLIST=$(ECO_RESULTS)/6_final.v SET_ARC_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef \
	  SET_ARC_SDC=constraints/cfp_func.sdc sta -no_splash -exit eco/set_arc_path.tcl > $@.new 2>&1
	@grep -q "data arrival time" $@.new || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "u_stage2/QN|shadow_take.*/D|data arrival" $@
