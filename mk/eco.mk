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

# MEETINGS OF A TOUCH AND AN INSERT AT THE SLICE
# Revision B's slice alone, driven at its ports edge by edge, one run a case: the insert read
# at a touch's write edge, a replay taken there first, a rejected lookup waiting there, and
# the insert of the touched key read there. Each case is held to the way rules at the macro
# pins and to the reference model. On the RTL the meeting probe counts what the slice took.
# The bad case gives the insert priority over a ready replay.
MEETINGS_ARGUMENTS = --design designs/fpi_slice_eco.json \
  $(addprefix --bench $(ECO_DIR)/tb/,fpi_tb_pkg.sv fpi_tb_ways.sv fpi_tb_way_monitor.sv fpi_tb_slice_meetings.sv) \
  $(SRAM_MODELS:%=--model %) --simulate "$(CHECK_SIMULATE)" --jobs $(WAYS_JOBS)

# The rejected lookup's meeting cannot arise (prove-touch-reentry below), so
# its case must not reach it.
MEETINGS_RULED_OUT = --unreachable rejected_waits=$(FORMAL_DIR)/touch_reentry_prove/status

.PHONY: eco-check-meetings eco-check-meetings-layout eco-check-meetings-bad
eco-check-meetings: eco prove-touch-reentry
	$(PYTHON) scripts/check_meetings.py $(MEETINGS_ARGUMENTS) --probe $(ECO_DIR)/tb/fpi_tb_meeting_probe.sv \
	  $(MEETINGS_RULED_OUT) --work $(CHECKS_DIR)/meetings/rtl

eco-check-meetings-layout: eco prove-touch-reentry
	$(PYTHON) scripts/check_meetings.py $(MEETINGS_ARGUMENTS) --platform $(CHECK_PLATFORM) \
	  --netlist $(REVB_SLICE_NETLIST) $(MEETINGS_RULED_OUT) --work $(CHECKS_DIR)/meetings/final

eco-check-meetings-bad: eco
	$(call expect_failure,$(CHECKS_DIR)/meetings_bad.log,$(PYTHON) scripts/check_meetings.py $(MEETINGS_ARGUMENTS) \
	  --case replay_first --break-case tests/cases/meetings_replay_after_insert.json \
	  --work $(CHECKS_DIR)/meetings/bad,differs from the reference model)

# NO REJECTED LOOKUP AT A TOUCH'S WRITE
# A proof on revision B's pipeline and bucket way write logic, every other
# input free and the store macro read as anything, that a lookup rejected by
# the full compare never waits at an edge where a touch's write is due with
# an insert of its bucket waiting, and a cover that such an edge is reached.
# The RTL's own concurrent assertions are the bench's, and are left out of
# the copy. The bad case drops the match lock from the lookup's S0 condition.
FORMAL_DIR = $(CHECKS_DIR)/touch_reentry
FORMAL_RTL := fpi_pkg fpi_sram_64x256 fpi_slice_pipe fpi_bucket_write
LOCK_TERM := \&\& (!lock_q || reentry_q) \&\& !hold_lookups

define formal_copy
	rm -rf $(1) && mkdir -p $(1)/rtl
	for name in $(FORMAL_RTL); do grep -v "^\s*assert property" $(ECO_DIR)/rtl/$$name.sv > $(1)/rtl/$$name.sv || exit 1; done
	cp model/formal/touch_reentry.sv model/formal/touch_reentry.sby $(1)/
endef

.PHONY: prove-touch-reentry prove-touch-reentry-bad
prove-touch-reentry: eco
	$(call formal_copy,$(FORMAL_DIR))
	@cd $(FORMAL_DIR) && { timeout 600 sby -f touch_reentry.sby > sby.log 2>&1; status=$$?; \
	grep -h "DONE" sby.log; \
	if [ $$status -ne 0 ]; then tail -20 sby.log; echo "FAIL prove-touch-reentry: sby ended with $$status"; exit 1; fi; \
	echo "PASS prove-touch-reentry: proof $$(cat touch_reentry_prove/status), cover $$(cat touch_reentry_cover/status)"; }

prove-touch-reentry-bad: eco
	$(call formal_copy,$(FORMAL_DIR)_bad)
	sed -i 's/$(LOCK_TERM)/\&\& !hold_lookups/' $(FORMAL_DIR)_bad/rtl/fpi_slice_pipe.sv
	! grep -q "(!lock_q || reentry_q)" $(FORMAL_DIR)_bad/rtl/fpi_slice_pipe.sv
	@cd $(FORMAL_DIR)_bad && timeout 600 sby -f touch_reentry.sby prove > sby.log 2>&1; status=$$?; \
	if grep -q "^FAIL" touch_reentry_prove/status; then echo "PASS prove-touch-reentry-bad: $$(cat touch_reentry_prove/status)"; \
	else tail -20 sby.log; echo "FAIL prove-touch-reentry-bad: sby ended with $$status without a counterexample"; exit 1; fi
