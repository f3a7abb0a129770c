# FUNCTIONAL ECO 1
# The patched RTL is a copy of rtl/ with eco/rtl.patch applied. rtl/ stays as
# released, so that the base layout rebuilds from it unchanged.
ECO_DIR := build/eco1
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_STAMPS := $(ECO_DIR)/stamps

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
