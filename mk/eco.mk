# REVISION B
# The base revision's sources stay as they are. Revision B is built from a copy
# of rtl/ and tb/ with the patches in eco/ applied.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco eco-bench
eco: $(ECO_DIR)/patched

$(ECO_DIR)/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --batch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

# SIGN-OFF GROUPS THAT NEED ONLY SOURCES
eco-bench: eco
	signoff run signoff/fpi_slice_eco.toml --only lock,design,bench
	signoff run signoff/fpi_top_eco.toml --only lock,design,bench
