# ECO 3 DERIVED FROM SYNTHESIS
# eco/derive_cone.py compares the synthesized netlist of the patched RTL with
# release 2.0's routed layout, finds the registers whose next state the patch
# changes or adds, takes every net of their new data cones that the layout
# already carries, and covers the rest with the spare mix. The cone is mapped
# by eco/spare_eco.py, routed by eco/metal_eco.tcl and proved equal to the
# released ECO 3 layout, in a folder of its own. Release 2.1 keeps the cone of
# eco/eco3_cone.json, which needs fewer spares; this run shows what the
# derivation gives on the same change, and that the stage takes its output.
# The same steps serve any change on release 2.0's layout: ECO3D_SYNTH names
# the synthesized netlist of the changed RTL, ECO3D_GOLDEN the netlist that
# the routed result is proved against, and ECO3D_NAME the change's name in
# the list of used spares (see derive-check below).
ECO3D_DIR := build/eco3_derived
ECO3D_SYNTH := $(ECO3_NETLIST)
ECO3D_GOLDEN := $(ECO3_RESULTS)/6_final.v
ECO3D_GOLDEN_DEP := $(ECO3_FINAL_DB)
ECO3D_NAME := eco3-derived
ECO3D_PREFIX := eco3d
ECO3D_STAMPS := $(ECO3D_DIR)/stamps
ECO3D_PATCH_DIR := $(ECO3D_DIR)/patch
ECO3D_CONE := $(ECO3D_PATCH_DIR)/cone.json
ECO3D_EDITS := $(ECO3D_PATCH_DIR)/edits.tcl
ECO3D_SUMMARY := $(ECO3D_PATCH_DIR)/summary.json
ECO3D_LIBS = $(filter-out %fakeram_256x128.lib,$(FINAL_LIBS))
ECO3D_FLOW_WORK := $(abspath $(ECO3D_DIR)/flow)
ECO3D_RESULTS := $(ECO3D_FLOW_WORK)/results/asap7/cfp/base
ECO3D_LOGS := $(ECO3D_FLOW_WORK)/logs/asap7/cfp/base
ECO3D_EQUIV_DIR := $(ECO3D_DIR)/equiv
ECO3D_EQUIV := $(ECO3D_EQUIV_DIR)/pass

$(ECO3D_STAMPS)/derive.sha256: $(ECO3_STAMPS)/start.ok $(ECO3D_SYNTH) FORCE
	$(call content_stamp,$(ECO3D_SYNTH) $(FINAL_DEF) eco/derive_cone.py eco/spare_eco.py scripts/cell_models.py,echo $(ECO3D_PREFIX))

$(ECO3D_CONE): $(ECO3D_STAMPS)/derive.sha256
	@mkdir -p $(@D)
	python3 eco/derive_cone.py --synth $(ECO3D_SYNTH) --def $(FINAL_DEF) --liberty $(ECO3D_LIBS) \
	  --constant scan_en=0 --constant test_mode=0 --ignore-output scan_out \
	  --spare-flop SDFHx1_ASAP7_75t_R --prefix $(ECO3D_PREFIX) \
	  --cone $@ --report $(ECO3D_PATCH_DIR)/derive_report.json

# The spares of ECO 3 stay taken, as eco/spares_used.txt lists them.
$(ECO3D_STAMPS)/map.sha256: $(ECO3D_CONE) FORCE
	$(call content_stamp,$(ECO3D_CONE) $(ECO3_MAP_INPUTS),echo $(ECO3D_NAME))

$(ECO3D_EDITS) $(ECO3D_SUMMARY) &: $(ECO3D_STAMPS)/map.sha256
	python3 eco/spare_eco.py --cone $(ECO3D_CONE) --def $(FINAL_DEF) --lef $(ECO3_LEFS) \
	  --chains $(RESULTS)/scan_chains.txt --used eco/spares_used.txt --eco $(ECO3D_NAME) \
	  --tcl $(ECO3D_EDITS) --chains-out $(ECO3D_PATCH_DIR)/scan_chains.txt \
	  --used-out $(ECO3D_PATCH_DIR)/spares_used.txt --summary $(ECO3D_SUMMARY)

.PHONY: eco3-derive
eco3-derive: $(ECO3D_EDITS)

# Sign-off's checks of function, timing, electrical rules and routing on the
# derived layout, with the patched RTL. The stage goals of ECO 3 (17 nets
# rerouted at most) and its frozen start are release 2.1's and are not asked
# of this variant.
ECO3D_VIEW := $(ECO3D_DIR)/view
ECO3D_SIGNOFF_CHECKS := equiv,structure,slack,electrical,clocks,routing

$(ECO3D_VIEW)/final/cfp.def: $(ECO3D_EQUIV)
	@mkdir -p $(ECO3D_VIEW)/final $(ECO3D_VIEW)/synth
	cp $(ECO3D_RESULTS)/6_final.def $(ECO3D_VIEW)/final/cfp.def
	cp $(ECO3D_RESULTS)/6_final.gds $(ECO3D_VIEW)/final/cfp.gds
	cp $(ECO3D_SYNTH) $(ECO3D_VIEW)/synth/cfp.v

.PHONY: eco3-derived-signoff
eco3-derived-signoff: $(ECO3D_VIEW)/final/cfp.def $(ECO3_DESIGN)
	signoff run signoff/cfp_eco3.toml -D build=$(ECO3D_VIEW) --only $(ECO3D_SIGNOFF_CHECKS) \
	  --out build/signoff/eco3-derived $(SIGNOFF_ARGS)

# A SECOND CHANGE FOR THE DERIVATION
# eco/derive_check.patch makes the ring's load counter saturate. It is no
# change of the design and is never released: it gives the derivation a
# change in another module and clock domain, with eight changed registers,
# a carry chain to reuse and no new flop. Its routed result is proved against
# its own synthesized netlist.
DERIVE_CHECK_DIR := build/derive_check
DERIVE_CHECK_RTL_DIR := $(DERIVE_CHECK_DIR)/rtl
DERIVE_CHECK_RTL_FILES := $(patsubst rtl/%,$(DERIVE_CHECK_RTL_DIR)/%,$(RTL_FILES))
DERIVE_CHECK_NETLIST := $(DERIVE_CHECK_DIR)/synth/cfp.v

$(DERIVE_CHECK_DIR)/stamps/rtl.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) eco/derive_check.patch,true)

$(DERIVE_CHECK_DIR)/stamps/rtl.done: $(DERIVE_CHECK_DIR)/stamps/rtl.sha256
	rm -rf $(DERIVE_CHECK_RTL_DIR)
	mkdir -p $(DERIVE_CHECK_RTL_DIR)
	cp $(RTL_FILES) $(DERIVE_CHECK_RTL_DIR)/
	patch --quiet --forward -d $(DERIVE_CHECK_DIR) -p0 < eco/derive_check.patch
	@touch $@

$(DERIVE_CHECK_RTL_FILES): $(DERIVE_CHECK_DIR)/stamps/rtl.done

.PHONY: derive-check
derive-check: $(DERIVE_CHECK_NETLIST)
	$(MAKE) --no-print-directory eco3-derived ECO3D_DIR=$(DERIVE_CHECK_DIR)/layout \
	  ECO3D_SYNTH=$(DERIVE_CHECK_NETLIST) ECO3D_GOLDEN=$(abspath $(DERIVE_CHECK_NETLIST)) \
	  ECO3D_GOLDEN_DEP=$(DERIVE_CHECK_NETLIST) ECO3D_NAME=derive-check ECO3D_PREFIX=chk
