# METAL-ONLY ECO
# A change to a released layout made from its spare cells alone. ECO_PATCH
# changes a copy of rtl/ (paths rtl/FILE, applied with -p0), and
# ECO_START_SHA256 holds the hash of the released DEF, in the form that
# sha256sum writes, that the change goes on. eco/derive_cone.py compares the
# synthesized netlist of the patched copy with the routed layout and writes
# the new cones in the spare mix, eco/spare_eco.py maps them onto the nearest
# free spares, eco/metal_eco.tcl cuts and joins the pins and lets incremental
# routing take up the touched nets, and the routed netlist is proved against
# the patched netlist. ECO_NAME names the change in eco/spares_used.txt.
ECO_PATCH ?=
ECO_START_SHA256 ?=
ECO_NAME ?= eco
ECO_PREFIX ?= $(ECO_NAME)_
ECO_DIR := build/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/cfp.v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_CONE := $(ECO_PATCH_DIR)/cone.json
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_SUMMARY := $(ECO_PATCH_DIR)/summary.json
ECO_CHAINS := $(ECO_PATCH_DIR)/scan_chains.txt
ECO_FLOW_WORK := $(abspath $(ECO_DIR)/flow)
ECO_RESULTS := $(ECO_FLOW_WORK)/results/asap7/cfp/base
ECO_LOGS := $(ECO_FLOW_WORK)/logs/asap7/cfp/base
ECO_ROUTE_DB := $(ECO_RESULTS)/5_2_route.odb
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_DIR)/final/cfp.def
ECO_FINAL_GDS := $(ECO_DIR)/final/cfp.gds
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV := $(ECO_EQUIV_DIR)/pass

# Every target of the stage stops before any work without a patch and a start.
ECO_GOALS := $(filter eco eco-%,$(MAKECMDGOALS))
ifneq ($(ECO_GOALS),)
ifeq ($(strip $(ECO_PATCH)),)
$(error $(firstword $(ECO_GOALS)): no patch given, run make $(firstword $(ECO_GOALS)) ECO_PATCH=FILE ECO_START_SHA256=FILE)
endif
ifeq ($(strip $(ECO_START_SHA256)),)
$(error $(firstword $(ECO_GOALS)): no hash of the released DEF given (ECO_START_SHA256=FILE))
endif
endif

# PATCHED RTL
.PHONY: eco-rtl
eco-rtl: $(ECO_STAMPS)/rtl.done $(ECO_DESIGN)

$(ECO_STAMPS)/rtl.sha256: FORCE
	@test -f "$(ECO_PATCH)" || { echo "eco: no patch file '$(ECO_PATCH)'"; exit 1; }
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

# design.json with the patched copy, for sign-off's run on the ECO layout
$(ECO_DESIGN): design.json $(ECO_STAMPS)/rtl.done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name.split("/")[-1] for name in design["files"]]; \
	  design["inc"] = [sys.argv[1]]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_RTL_DIR) $@

# START
# The released layout as make rebuilds it, checked against the released DEF.
$(ECO_STAMPS)/start.ok: $(FINAL_DEF) $(FINAL_DB) $(ECO_START_SHA256)
	@mkdir -p $(@D)
	sha256sum --check --quiet $(ECO_START_SHA256) \
	  || { echo "eco: $(FINAL_DEF) is not the layout of $(ECO_START_SHA256)"; exit 1; }
	@touch $@

# CONE
# Registers, SRAM outputs and input ports are free in the comparison, with
# scan_en and test_mode at 0. scan_out is left out, since a new flop joins a
# chain.
ECO_LIBS = $(filter-out %fakeram_256x128.lib,$(FINAL_LIBS))

$(ECO_STAMPS)/derive.sha256: $(ECO_STAMPS)/start.ok $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_NETLIST) $(FINAL_DEF) eco/derive_cone.py eco/spare_eco.py scripts/cell_models.py,echo $(ECO_PREFIX))

$(ECO_CONE): $(ECO_STAMPS)/derive.sha256
	@mkdir -p $(@D)
	python3 eco/derive_cone.py --synth $(ECO_NETLIST) --def $(FINAL_DEF) --liberty $(ECO_LIBS) \
	  --constant scan_en=0 --constant test_mode=0 --ignore-output scan_out \
	  --spare-flop SDFHx1_ASAP7_75t_R --prefix $(ECO_PREFIX) \
	  --cone $@ --report $(ECO_PATCH_DIR)/derive_report.json

# SPARE MAPPING
# eco/spares_used.txt lists the spares that each change on this layout took.
# Spares of other changes are never offered, and this change's own lines must
# match what the mapping picks.
ECO_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_MAP_INPUTS := $(ECO_CONE) $(FINAL_DEF) $(RESULTS)/scan_chains.txt eco/spare_eco.py eco/spares_used.txt

$(ECO_STAMPS)/map.sha256: $(ECO_CONE) FORCE
	$(call content_stamp,$(ECO_MAP_INPUTS),echo $(ECO_NAME))

$(ECO_EDITS) $(ECO_SUMMARY) $(ECO_CHAINS) &: $(ECO_STAMPS)/map.sha256
	python3 eco/spare_eco.py --cone $(ECO_CONE) --def $(FINAL_DEF) --lef $(ECO_LEFS) \
	  --chains $(RESULTS)/scan_chains.txt --used eco/spares_used.txt --eco $(ECO_NAME) \
	  --tcl $(ECO_EDITS) --chains-out $(ECO_CHAINS) --used-out $(ECO_PATCH_DIR)/spares_used.txt \
	  --summary $(ECO_SUMMARY)

.PHONY: eco-derive eco-map eco
eco-derive: $(ECO_CONE)
eco-map: $(ECO_EDITS)

# LAYOUT
eco: $(ECO_EQUIV) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); summary = json.load(open(sys.argv[2])); \
	  print("eco: %d spare gates, %d spare flops, %d pins moved, %d gates left dead, %d nets rerouted" % \
	  (report["spare_gates"], report["spare_flops"], report["pins_moved"], len(report["dead_gates"]), \
	  summary["nets_rerouted_predicted"]))' $(ECO_PATCH_DIR)/derive_report.json $(ECO_SUMMARY)

$(ECO_FINAL_DEF): $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.gds $@

# PICTURE OF THE CHANGE
# The spares taken and the wires of every net that gained a pin.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_cells.png

$(ECO_DIR)/eco_cells.png: $(ECO_FINAL_DEF) $(ECO_SUMMARY) eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO_FINAL_DEF) $(FINAL_DEF) $(ECO_SUMMARY) $@ --margin 6
