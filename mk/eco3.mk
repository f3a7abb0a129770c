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
