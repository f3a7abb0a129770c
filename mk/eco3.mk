# ECO 3: METAL-ONLY CHANGE ON RELEASE 2.0
# eco/eco3.patch changes a copy of rtl/ in build/eco3/rtl; rtl/ itself stays
# as released. The layout change is made from the spare cells of release
# 2.0's routed database (eco/spare_eco.py, eco/metal_eco.tcl).
ECO3_PATCH := eco/eco3.patch
ECO3_DIR := build/eco3
ECO3_STAMPS := $(ECO3_DIR)/stamps
ECO3_RTL_DIR := $(ECO3_DIR)/rtl
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_RTL_DIR)/%,$(RTL_FILES))
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_FLOW_WORK := $(abspath $(ECO3_DIR)/flow)
ECO3_RESULTS := $(ECO3_FLOW_WORK)/results/asap7/cfp/base
ECO3_LOGS := $(ECO3_FLOW_WORK)/logs/asap7/cfp/base
ECO3_ROUTE_DB := $(ECO3_RESULTS)/5_2_route.odb
ECO3_FINAL_DB := $(ECO3_RESULTS)/6_final.odb
ECO3_PATCH_DIR := $(ECO3_DIR)/patch
ECO3_EDITS := $(ECO3_PATCH_DIR)/edits.tcl
ECO3_SUMMARY := $(ECO3_PATCH_DIR)/summary.json
ECO3_CHAINS := $(ECO3_PATCH_DIR)/scan_chains.txt
ECO3_FINAL_DEF := $(ECO3_DIR)/final/cfp.def
ECO3_FINAL_GDS := $(ECO3_DIR)/final/cfp.gds
ECO3_OUTLINE_DEF := $(ECO3_DIR)/outline.def

# PATCHED RTL
.PHONY: eco3-rtl
eco3-rtl: $(ECO3_STAMPS)/rtl.done $(ECO3_DESIGN)

$(ECO3_STAMPS)/rtl.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(ECO3_PATCH),true)

$(ECO3_STAMPS)/rtl.done: $(ECO3_STAMPS)/rtl.sha256
	rm -rf $(ECO3_RTL_DIR)
	mkdir -p $(ECO3_RTL_DIR)
	cp $(RTL_FILES) $(ECO3_RTL_DIR)/
	patch --quiet --forward -d $(ECO3_DIR) -p0 < $(ECO3_PATCH)
	@if $(foreach file,$(RTL_FILES),cmp -s $(file) $(ECO3_RTL_DIR)/$(notdir $(file)) &&) true; then \
	  echo "eco3: $(ECO3_PATCH) changes nothing in rtl/"; exit 1; fi
	@touch $@

$(ECO3_RTL_FILES): $(ECO3_STAMPS)/rtl.done

# design.json with the patched copy, for sign-off's run on the ECO layout
$(ECO3_DESIGN): design.json $(ECO3_STAMPS)/rtl.done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name.split("/")[-1] for name in design["files"]]; \
	  design["inc"] = [sys.argv[1]]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO3_RTL_DIR) $@

.PHONY: eco3-lint
eco3-lint: $(ECO3_STAMPS)/rtl.done
	$(MAKE) --no-print-directory lint CHECK_RTL=$(ECO3_RTL_DIR)

# START
# Release 2.0's layout as make rebuilds it, checked against the released DEF.
ECO3_START_SHA256 := eco/release_2_0_def.sha256

$(ECO3_STAMPS)/start.ok: $(FINAL_DEF) $(FINAL_DB) $(ECO3_START_SHA256)
	@mkdir -p $(@D)
	sha256sum --check --quiet $(ECO3_START_SHA256) \
	  || { echo "eco3: $(FINAL_DEF) is not release 2.0's layout"; exit 1; }
	@touch $@

# SPARE MAPPING
# The cone in the spare mix (eco/eco3_cone.json) is mapped onto the nearest
# free spares. eco/spares_used.txt lists the spares that each change took;
# spares of other changes are never offered, and this change's own lines must
# match what the mapping picks.
ECO3_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ECO3_MAP_INPUTS := $(FINAL_DEF) $(RESULTS)/scan_chains.txt eco/spare_eco.py eco/eco3_cone.json eco/spares_used.txt

$(ECO3_STAMPS)/map.sha256: $(ECO3_STAMPS)/start.ok FORCE
	$(call content_stamp,$(ECO3_MAP_INPUTS),true)

$(ECO3_EDITS) $(ECO3_SUMMARY) $(ECO3_CHAINS) &: $(ECO3_STAMPS)/map.sha256
	@mkdir -p $(ECO3_PATCH_DIR)
	python3 eco/spare_eco.py --cone eco/eco3_cone.json --def $(FINAL_DEF) --lef $(ECO3_LEFS) \
	  --chains $(RESULTS)/scan_chains.txt --used eco/spares_used.txt --eco eco3 \
	  --tcl $(ECO3_EDITS) --chains-out $(ECO3_CHAINS) --used-out $(ECO3_PATCH_DIR)/spares_used.txt \
	  --summary $(ECO3_SUMMARY)

.PHONY: eco3-map eco3
eco3-map: $(ECO3_EDITS)

# LAYOUT
eco3: $(ECO3_FINAL_DEF) $(ECO3_FINAL_GDS)

$(ECO3_FINAL_DEF): $(ECO3_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO3_RESULTS)/6_final.def $@

$(ECO3_FINAL_GDS): $(ECO3_FINAL_DB)
	@mkdir -p $(@D)
	cp $(ECO3_RESULTS)/6_final.gds $@

# OWN CHECKS ON THE ECO LAYOUT
# Every own check with the patched RTL in the simulations, and the ECO's
# netlist, chain list and layout in the others. The spare report leaves out
# the spares that a change has taken.
.PHONY: eco3-checks
eco3-checks: $(ECO3_FINAL_DEF) $(ECO3_OUTLINE_DEF) $(ECO3_STAMPS)/rtl.done $(ECO3_CHAINS)
	$(MAKE) --no-print-directory -k checks CHECK_DIR=$(ECO3_DIR)/checks CHECK_RTL=$(ECO3_RTL_DIR) \
	  CHECK_DEF=$(ECO3_FINAL_DEF) CHECK_SPEF=$(ECO3_RESULTS)/6_final.spef CHECK_NETLIST=$(ECO3_RESULTS)/6_final.v \
	  CHECK_CHAINS=$(ECO3_CHAINS) CHECK_OUTLINE_DEF=$(ECO3_OUTLINE_DEF) CHECK_OUTLINE_NETLIST=$(ECO3_NETLIST) \
	  SPARE_POWER=build/signoff/cfp_eco3/power/instances.tsv SPARE_USED=eco/spares_used.txt

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The same rules as the released views, from the ECO's database and sign-off's
# run on it. The LEF must still be release 1.2's.
ECO3_VIEWS_DIR := $(ECO3_DIR)/views

.PHONY: eco3-views eco3-two-copies
eco3-views: $(ECO3_FINAL_DEF) $(ECO3_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO3_VIEWS_DIR) VIEWS_DB=$(ECO3_FINAL_DB) \
	  VIEWS_DEF=$(ECO3_FINAL_DEF) VIEWS_GDS=$(ECO3_FINAL_GDS) VIEWS_SIGNOFF=build/signoff/cfp_eco3

eco3-two-copies: eco3-views
	$(MAKE) --no-print-directory two-copies VIEWS_DIR=$(ECO3_VIEWS_DIR) VIEWS_DB=$(ECO3_FINAL_DB) \
	  VIEWS_DEF=$(ECO3_FINAL_DEF) VIEWS_GDS=$(ECO3_FINAL_GDS) VIEWS_SIGNOFF=build/signoff/cfp_eco3

# PICTURE OF THE CHANGE
# The spares taken (red) and the wires of every net that gained a pin.
.PHONY: eco3-picture
eco3-picture: $(ECO3_DIR)/eco3_cells.png

$(ECO3_DIR)/eco3_cells.png: $(ECO3_FINAL_DEF) $(ECO3_SUMMARY) eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(ECO3_FINAL_DEF) $(FINAL_DEF) $(ECO3_SUMMARY) $@ --margin 6

# The ECO's timing models against release 2.0's, table by table. The ECO
# touches no port's path but the scan enable's, so every table must agree
# within 2 ps (or 2 fF). A copy with one value spoilt must fail.
.PHONY: eco3-liberty
eco3-liberty: eco3-views views
	@for corner in ss ff; do \
	  python3 scripts/liberty_compare.py $(ECO3_VIEWS_DIR)/cfp_$$corner.lib $(VIEWS_DIR)/cfp_$$corner.lib \
	    > $(ECO3_VIEWS_DIR)/liberty_release_2_0_$$corner.log 2>&1; status=$$?; \
	  cat $(ECO3_VIEWS_DIR)/liberty_release_2_0_$$corner.log; test $$status -eq 0 || exit 1; \
	done
	@mkdir -p $(ECO3_VIEWS_DIR)/spoilt
	@sed '0,/values("\([-0-9.]*\)/s//values("1\1/' $(ECO3_VIEWS_DIR)/cfp_ss.lib > $(ECO3_VIEWS_DIR)/spoilt/cfp_ss.lib
	@if python3 scripts/liberty_compare.py $(ECO3_VIEWS_DIR)/spoilt/cfp_ss.lib $(VIEWS_DIR)/cfp_ss.lib \
	  > $(ECO3_VIEWS_DIR)/spoilt/liberty_release_2_0.log 2>&1; then \
	  echo "eco3: the Liberty comparison passed a spoilt copy"; exit 1; fi
	@tail -1 $(ECO3_VIEWS_DIR)/spoilt/liberty_release_2_0.log

# LOADS AROUND A SHORT RESET ON THE ECO NETLIST
# The handshake bench's loads-around run on the routed ECO netlist, with
# zero-delay models of the kit's cells written from their Liberty functions.
# The bench's probes need the RTL hierarchy, so only its port checks run:
# the first group after a load before the release, and the group after it.
ECO3_NETLIST_BENCH := $(ECO3_DIR)/netlist_bench
ECO3_CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

$(ECO3_NETLIST_BENCH)/cells.sv: $(ECO3_FINAL_DB) scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(ECO3_RESULTS)/6_final.v --liberty $(ECO3_CELL_LIBERTY) -o $@

$(ECO3_NETLIST_BENCH)/cfp_handshake_tb: $(ECO3_NETLIST_BENCH)/cells.sv $(HANDSHAKE_BENCH) $(BENCHES_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 --x-assign fast \
	  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module cfp_handshake_tb --Mdir $(@D)/obj -o $(abspath $@) $(ECO3_RESULTS)/6_final.v $< \
	  tb/models/fakeram_256x128.sv $(HANDSHAKE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: eco3-netlist-around
eco3-netlist-around: $(ECO3_NETLIST_BENCH)/cfp_handshake_tb $(LOAD_AROUND_VECTORS) tests/cases/iq_pool.hex
	@for cycles in $(HANDSHAKE_SHORT); do \
	  ( $< +test=loadaround +core_reset=$$cycles +cases=$(HANDSHAKE_CASES)/ > $(ECO3_NETLIST_BENCH)/loadaround_$$cycles.log 2>&1; \
	    echo "exit $$?" >> $(ECO3_NETLIST_BENCH)/loadaround_$$cycles.log ) & \
	done; wait
	@status=0; for cycles in $(HANDSHAKE_SHORT); do \
	  log=$(ECO3_NETLIST_BENCH)/loadaround_$$cycles.log; \
	  summary=$$(grep -m1 '^loadaround: ' $$log); strict=$$(grep -m1 '^strict: ' $$log); \
	  if grep -qx 'exit 0' $$log && grep -qx 'BENCH PASS' $$log && [ -n "$$summary" ] && [ -n "$$strict" ]; then \
	    echo "netlist loadaround, core reset $$cycles: $$summary; $$strict"; \
	  else echo "netlist loadaround, core reset $$cycles: FAIL ($$log)"; tail -5 $$log; status=1; fi; \
	done; exit $$status
