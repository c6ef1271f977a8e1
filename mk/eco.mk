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

# FROZEN PLACEMENT'S EXCEPTIONS
# The base cells that the ECO stage removed or moved are written into the
# slice ECO's sign-off configuration, which is committed with them.
.PHONY: eco-frozen-list
eco-frozen-list:
	$(PYTHON) scripts/frozen_except.py --list $(PNR_DIR)/slice_eco/eco_changed_cells.txt \
	  --config signoff/fpi_slice_eco.toml

# SUPPLY WIRING OF THE ECO SLICE
# Equal to the base slice's, special nets and via definitions alike. The bad
# case moves one M5 strap.
GRID_BASE_DEF ?= $(PNR_DIR)/slice/final.def
GRID_ECO_DEF ?= $(PNR_DIR)/slice_eco/final.def

.PHONY: check-grid-eco check-grid-eco-bad
check-grid-eco:
	$(PYTHON) scripts/check_grid.py --base $(GRID_BASE_DEF) --eco $(GRID_ECO_DEF)

check-grid-eco-bad:
	@mkdir -p $(CHECKS_DIR)
	sed -E '0,/(M5 [0-9]+ \+ SHAPE STRIPE \( )([0-9]+)( -?[0-9]+ \) \( )([0-9]+)/s//\11000\31000/' \
	  $(GRID_ECO_DEF) > $(CHECKS_DIR)/grid_strap_moved.def
	$(call expect_failure,$(CHECKS_DIR)/grid_bad.log,$(PYTHON) scripts/check_grid.py --base $(GRID_BASE_DEF) \
	  --eco $(CHECKS_DIR)/grid_strap_moved.def,differs from the base slice)

# BUCKET WAY RULES OF REVISION B
# Revision B's runs with the way monitors bound into the 16 bucket way macros of
# the patched copy, which check every read and write at the macro pins and the
# touch cases' outcomes there. On the RTL a probe in each slice's pipeline
# counts how often a touch's write met an insert of its bucket, by outcome. The
# bad case keeps the age of a touched way.
WAYS_ARGUMENTS = --design design_eco.json --monitor $(ECO_DIR)/tb/fpi_tb_way_monitor.sv \
  $(SRAM_MODELS:%=--model %) --simulate "$(CHECK_SIMULATE)"

# The same runs on the routed layout netlists of revision B: the top's
# database taken with the ECO slice, so the ECO's cells meet the rules too.
# Each gate-level run takes minutes, so four run side by side.
REVB_TOP_NETLIST ?= $(BUILD)/pnr/top_eco/final.v
REVB_SLICE_NETLIST ?= $(BUILD)/pnr/slice_eco/final.v
WAYS_JOBS ?= 4

.PHONY: eco-check-ways eco-check-ways-layout eco-check-ways-bad
eco-check-ways: eco
	$(PYTHON) scripts/check_ways.py $(WAYS_ARGUMENTS) --probe $(ECO_DIR)/tb/fpi_tb_meeting_probe.sv \
	  --jobs $(WAYS_JOBS) --work $(CHECKS_DIR)/ways/rtl

eco-check-ways-layout: eco
	$(PYTHON) scripts/check_ways.py $(WAYS_ARGUMENTS) --platform $(CHECK_PLATFORM) \
	  --netlist $(REVB_TOP_NETLIST) --netlist $(REVB_SLICE_NETLIST) --jobs $(WAYS_JOBS) --work $(CHECKS_DIR)/ways/final

eco-check-ways-bad: eco
	$(call expect_failure,$(CHECKS_DIR)/ways_bad.log,$(PYTHON) scripts/check_ways.py $(WAYS_ARGUMENTS) \
	  --run +test=touch --break-case tests/cases/ways_touch_age_kept.json --work $(CHECKS_DIR)/ways/bad,faults at the way pins)
