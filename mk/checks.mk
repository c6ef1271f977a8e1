# PROJECT'S OWN CHECKS
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
include tools/checks.mk

# INPUTS
# Each level's routed outputs once the layout has routed it, else the placed
# ones. The layout and synthesis are brought up to date first; set the two
# target lists empty to check the outputs as they stand.
LAYOUT_DIR ?= $(BUILD)/pnr
CHECK_LAYOUT_TARGETS ?= $(LAYOUT_DIR)/slice/10_route.odb $(LAYOUT_DIR)/top/10_route.odb
CHECK_SYNTH_TARGETS ?= synth-slice synth-top
SLICE_STAGE := $(if $(wildcard $(LAYOUT_DIR)/slice/10_route.odb),final,placed)
TOP_STAGE := $(if $(wildcard $(LAYOUT_DIR)/top/10_route.odb),final,placed)
SLICE_CHECKED_NETLIST ?= $(LAYOUT_DIR)/slice/$(SLICE_STAGE).v
TOP_CHECKED_NETLIST ?= $(LAYOUT_DIR)/top/$(TOP_STAGE).v
SLICE_CHECKED_DEF ?= $(LAYOUT_DIR)/slice/$(SLICE_STAGE).def
TOP_CHECKED_DEF ?= $(LAYOUT_DIR)/top/$(TOP_STAGE).def
SLICE_CHECKED_SPEF ?= $(if $(filter final,$(SLICE_STAGE)),$(CHECKS_DIR)/spef/slice.spef)
TOP_CHECKED_SPEF ?= $(if $(filter final,$(TOP_STAGE)),$(CHECKS_DIR)/spef/top.spef)
SLICE_ABSTRACT ?= $(LAYOUT_DIR)/slice/fpi_slice.lef
SLICE_SYNTH_NETLIST ?= $(BUILD)/syn/fpi_slice/synth.v
TOP_SYNTH_NETLIST ?= $(BUILD)/syn/fpi_top/synth.v
SRAM_MODELS := $(wildcard sim/fakeram*.v)

OWN_CHECKS := check-scan check-reset check-gating check-flat-timing check-utilization check-channels check-slvt check-clock \
  check-handoff-sdc rate-cases
BAD_CASES := $(OWN_CHECKS:%=%-bad)
# Runs on the routed netlists, whose bad case is the RTL's
OWN_LAYOUT_RUNS ?= rate-cases-layout

.PHONY: own-checks $(OWN_CHECKS) $(BAD_CASES) flat-timing-runs

# Every check and its bad case run, whatever fails on the way, and the
# verdicts are listed at the end.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS) $(BAD_CASES) $(OWN_LAYOUT_RUNS) 2>&1 | tee $(CHECKS_DIR)/own_checks.log; \
	  status=$$?; echo "OWN CHECKS"; grep -E "^(PASS|FAIL) " $(CHECKS_DIR)/own_checks.log; exit $$status

# expect_failure LOG, COMMAND, LINE
# A bad case passes only when the check fails on it with the line expected.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(1) 2>&1; then cat $(1); echo "FAIL $@: the check passed its bad case"; exit 1; fi
	@grep -q "$(3)" $(1) || { cat $(1); echo "FAIL $@: the check failed its bad case for another reason"; exit 1; }
	@echo "PASS $@: $$(grep -m1 "$(3)" $(1))"
endef

# SCAN SHIFT
SCAN_ARGUMENTS = --platform $(CHECK_PLATFORM) $(SRAM_MODELS:%=--model %) --simulate "$(CHECK_SIMULATE)"

check-scan: $(CHECK_LAYOUT_TARGETS)
	@status=0; \
	$(PYTHON) scripts/check_scan.py --netlist $(SLICE_CHECKED_NETLIST) --top fpi_slice --chains 4 \
	  $(SCAN_ARGUMENTS) --work $(CHECKS_DIR)/scan_slice || status=1; \
	$(PYTHON) scripts/check_scan.py --netlist $(TOP_CHECKED_NETLIST) --netlist $(SLICE_CHECKED_NETLIST) \
	  --top fpi_top --chains 21 $(SCAN_ARGUMENTS) --work $(CHECKS_DIR)/scan_top || status=1; \
	exit $$status

# One case joins a chain into another, which the trace finds. The other cuts
# one flop's scan enable, which only the simulation can find.
SCAN_BAD_ARGUMENTS = --netlist $(SLICE_CHECKED_NETLIST) --top fpi_slice --chains 4 $(SCAN_ARGUMENTS) \
  --work $(CHECKS_DIR)/scan_bad

check-scan-bad: $(CHECK_LAYOUT_TARGETS)
	$(call expect_failure,$(CHECKS_DIR)/scan_bad_chain.log,$(PYTHON) scripts/check_scan.py $(SCAN_BAD_ARGUMENTS) \
	  --break-case tests/cases/scan_broken_chain.json,is fed from scan_in)
	$(call expect_failure,$(CHECKS_DIR)/scan_bad_enable.log,$(PYTHON) scripts/check_scan.py $(SCAN_BAD_ARGUMENTS) \
	  --break-case tests/cases/scan_enable_cut.json,wrong from edge)

# RESET
RESET_ARGUMENTS = --netlist $(TOP_SYNTH_NETLIST) --netlist $(SLICE_SYNTH_NETLIST) --top fpi_top \
  --platform $(CHECK_PLATFORM) $(SRAM_MODELS:%=--model %) --simulate "$(CHECK_SIMULATE)"

check-reset: $(CHECK_SYNTH_TARGETS)
	$(PYTHON) scripts/check_reset.py $(RESET_ARGUMENTS) --work $(CHECKS_DIR)/reset

check-reset-bad: $(CHECK_SYNTH_TARGETS)
	$(call expect_failure,$(CHECKS_DIR)/reset_bad.log,$(PYTHON) scripts/check_reset.py $(RESET_ARGUMENTS) \
	  --work $(CHECKS_DIR)/reset_bad --remove-case tests/cases/reset_removed.json,FAIL reset simulation fpi_top: unknown)

# CLOCK GATES AND MACRO ENABLES
# The testbench's runs with monitors in every clock gate and macro, on the RTL, the synthesized
# netlists and the checked layout netlists.
GATING_DESIGN ?= design.json
GATING_ARGUMENTS = --design $(GATING_DESIGN) --platform $(CHECK_PLATFORM) $(SRAM_MODELS:%=--model %) --simulate "$(CHECK_SIMULATE)"

check-gating: $(CHECK_SYNTH_TARGETS) $(CHECK_LAYOUT_TARGETS)
	@status=0; \
	$(PYTHON) scripts/check_gating.py $(GATING_ARGUMENTS) --work $(CHECKS_DIR)/gating/rtl || status=1; \
	$(PYTHON) scripts/check_gating.py $(GATING_ARGUMENTS) --netlist $(TOP_SYNTH_NETLIST) --netlist $(SLICE_SYNTH_NETLIST) \
	  --work $(CHECKS_DIR)/gating/synth || status=1; \
	$(PYTHON) scripts/check_gating.py $(GATING_ARGUMENTS) --netlist $(TOP_CHECKED_NETLIST) --netlist $(SLICE_CHECKED_NETLIST) \
	  --work $(CHECKS_DIR)/gating/$(TOP_STAGE) || status=1; \
	exit $$status

# Data bank 0's clock gate with its test pin inverted, so the bank's clock never stops.
check-gating-bad:
	$(call expect_failure,$(CHECKS_DIR)/gating_bad.log,$(PYTHON) scripts/check_gating.py $(GATING_ARGUMENTS) \
	  --run +test=workload --break-case tests/cases/gating_bank_test_pin.json --work $(CHECKS_DIR)/gating/bad,gating faults)

# FLAT TIMING
# One session a corner and mode. A session that stops leaves no result, so
# the check then fails on the missing file.
FLAT_RUNS := slow_func slow_shift fast_func fast_shift

flat_session = CORNER=$(1) MODE=$(2) THREADS=$(CHECK_THREADS) RESULT_FILE=$(3) \
  TOP_NETLIST=$(TOP_CHECKED_NETLIST) SLICE_NETLIST=$(SLICE_CHECKED_NETLIST) \
  TOP_SPEF="$(4)" SLICE_SPEF="$(5)" SDC_FILE=$(6) $(CHECK_TIMER) scripts/flat_timing.tcl

# Each routed level is extracted anew from its routed database.
flat-timing-runs: $(CHECK_LAYOUT_TARGETS)
	@mkdir -p $(CHECKS_DIR)/flat $(CHECKS_DIR)/spef
	@rm -f $(FLAT_RUNS:%=$(CHECKS_DIR)/flat/%.txt) $(CHECKS_DIR)/spef/*.spef
	@for spef in $(SLICE_CHECKED_SPEF) $(TOP_CHECKED_SPEF); do \
	  level=$$(basename $$spef .spef); \
	  ODB_FILE=$(LAYOUT_DIR)/$$level/10_route.odb SPEF_FILE=$$spef THREADS=$(CHECK_THREADS) \
	    $(CHECK_TIMER) scripts/extract_spef.tcl > $$spef.log 2>&1 || { tail -5 $$spef.log; rm -f $$spef; }; \
	done
	@for run in $(FLAT_RUNS); do \
	  $(call flat_session,$${run%_*},$${run#*_},$(CHECKS_DIR)/flat/$$run.txt,$(TOP_CHECKED_SPEF),$(SLICE_CHECKED_SPEF),constraints/fpi_top.sdc) \
	    > $(CHECKS_DIR)/flat/$$run.log 2>&1 || { tail -5 $(CHECKS_DIR)/flat/$$run.log; }; \
	  grep -h "^FLAT" $(CHECKS_DIR)/flat/$$run.log || true; \
	done

check-flat-timing: flat-timing-runs
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_RUNS:%=$(CHECKS_DIR)/flat/%.txt)

check-flat-timing-bad: $(CHECK_LAYOUT_TARGETS)
	@mkdir -p $(CHECKS_DIR)/flat_bad
	@rm -f $(CHECKS_DIR)/flat_bad/slow_func.txt
	@$(call flat_session,slow,func,$(CHECKS_DIR)/flat_bad/slow_func.txt,,,tests/cases/flat_timing_short_clock.sdc) \
	  > $(CHECKS_DIR)/flat_bad/slow_func.log 2>&1 || tail -5 $(CHECKS_DIR)/flat_bad/slow_func.log
	$(call expect_failure,$(CHECKS_DIR)/flat_timing_bad.log,$(PYTHON) scripts/check_flat_timing.py \
	  $(CHECKS_DIR)/flat_bad/slow_func.txt,setup missed by)

# CLOCK INSERTION AND SKEW
check-clock: flat-timing-runs
	$(PYTHON) scripts/check_clock.py $(CHECKS_DIR)/flat/slow_func.txt $(CHECKS_DIR)/flat/fast_func.txt

check-clock-bad:
	$(call expect_failure,$(CHECKS_DIR)/clock_bad.log,$(PYTHON) scripts/check_clock.py tests/cases/clock_late_flat.txt,FAIL clock insertion)

# UTILIZATION, CHANNELS AND SLVT
check-utilization: $(CHECK_LAYOUT_TARGETS)
	$(PYTHON) scripts/check_utilization.py --def $(SLICE_CHECKED_DEF) --platform $(CHECK_PLATFORM) --stage $(SLICE_STAGE)

# One layout above the window and one below it.
check-utilization-bad:
	$(call expect_failure,$(CHECKS_DIR)/utilization_high.log,$(PYTHON) scripts/check_utilization.py \
	  --def tests/cases/utilization_high_slice.def --platform $(CHECK_PLATFORM) --stage test,FAIL slice utilization 53.75)
	$(call expect_failure,$(CHECKS_DIR)/utilization_low.log,$(PYTHON) scripts/check_utilization.py \
	  --def tests/cases/utilization_low_slice.def --platform $(CHECK_PLATFORM) --stage test,FAIL slice utilization 50.75)

check-channels: $(CHECK_LAYOUT_TARGETS)
	$(PYTHON) scripts/check_channels.py --def $(TOP_CHECKED_DEF) --lef $(SLICE_ABSTRACT) --stage $(TOP_STAGE)

check-channels-bad:
	$(call expect_failure,$(CHECKS_DIR)/channels_bad.log,$(PYTHON) scripts/check_channels.py \
	  --def tests/cases/channels_wide_top.def --lef tests/cases/slice_outline.lef --stage test,FAIL slice channels widest 14)

check-slvt: $(CHECK_LAYOUT_TARGETS)
	$(PYTHON) scripts/check_vt_share.py --level slice $(SLICE_CHECKED_DEF) $(SLICE_STAGE) \
	  --level top $(TOP_CHECKED_DEF) $(TOP_STAGE)

check-slvt-bad:
	$(call expect_failure,$(CHECKS_DIR)/slvt_bad.log,$(PYTHON) scripts/check_vt_share.py \
	  --level case tests/cases/slvt_heavy.def test,FAIL SLVT share case 30)

# UNIT SIZES
# Each level's cells by unit, from its synthesized netlist, with the level's
# planned standard cells shared out by registers.
SLICE_PLANNED_CELLS ?= 20000
TOP_PLANNED_CELLS ?= 50100
UNIT_SIZE_CASE = $(PYTHON) scripts/unit_sizes.py --top fpi_case --platform $(CHECK_PLATFORM) --output /dev/null

.PHONY: unit-sizes unit-sizes-bad
unit-sizes: $(CHECK_SYNTH_TARGETS)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/unit_sizes.py --netlist $(SLICE_SYNTH_NETLIST) --top fpi_slice --platform $(CHECK_PLATFORM) \
	  --planned $(SLICE_PLANNED_CELLS) --title "Slice cells by unit" --output $(CHECKS_DIR)/unit_sizes_slice.rst
	$(PYTHON) scripts/unit_sizes.py --netlist $(TOP_SYNTH_NETLIST) --netlist $(SLICE_SYNTH_NETLIST) --top fpi_top \
	  --platform $(CHECK_PLATFORM) --planned $(TOP_PLANNED_CELLS) --title "Top cells by unit" \
	  --output $(CHECKS_DIR)/unit_sizes_top.rst

# One case is cut inside an instance, the other holds one register twice
# under one name, which the reader keeps once.
unit-sizes-bad:
	$(call expect_failure,$(CHECKS_DIR)/unit_sizes_cut.log,$(UNIT_SIZE_CASE) --netlist tests/cases/unit_sizes_cut.v,cannot read the netlist)
	$(call expect_failure,$(CHECKS_DIR)/unit_sizes_twice.log,$(UNIT_SIZE_CASE) --netlist tests/cases/unit_sizes_twice.v,the units add up to 3 cells)

# FROZEN TOP OF REVISION B
# Revision B's top must be the base top byte for byte. The bad case moves one
# cell of a copy.
FROZEN_TOP_ARGUMENTS = --base $(BUILD)/pnr/top/final.def $(BUILD)/pnr/top/final.v
.PHONY: check-frozen-top check-frozen-top-bad
check-frozen-top:
	$(PYTHON) scripts/check_frozen_top.py $(FROZEN_TOP_ARGUMENTS) \
	  --revision $(BUILD)/pnr/top_eco/final.def $(BUILD)/pnr/top_eco/final.v

check-frozen-top-bad:
	@mkdir -p $(CHECKS_DIR)
	sed -E '0,/\+ PLACED \( [0-9]+ /s//+ PLACED ( 1000 /' $(BUILD)/pnr/top/final.def > $(CHECKS_DIR)/frozen_top_moved.def
	$(call expect_failure,$(CHECKS_DIR)/frozen_top_bad.log,$(PYTHON) scripts/check_frozen_top.py $(FROZEN_TOP_ARGUMENTS) \
	  --revision $(CHECKS_DIR)/frozen_top_moved.def $(BUILD)/pnr/top/final.v,1 moved or changed)

# REVISION B
# The same checks on revision B's layouts: the ECO slice, and the top's frozen
# database taken with it, with the ECO's synthesized slice for the reset
# simulation. The gating rules run revision B's bench, with its touch run,
# on revision B's RTL and netlists; its bad case breaks the same test pin in
# revision B's copy of the RTL. The bucket way rules of revision B run on its
# RTL and on its layout netlists, with their bad case on the RTL, and so do
# the slice-level cases of a touch meeting an insert, with the proof that
# rules one of those meetings out. The ECO slice's supply wiring must equal
# the base slice's.
REVB_LAYOUT_DIR := $(BUILD)/pnr_revb
.PHONY: own-checks-revb
own-checks-revb: eco
	@mkdir -p $(REVB_LAYOUT_DIR)
	@ln -sfn ../pnr/slice_eco $(REVB_LAYOUT_DIR)/slice
	@ln -sfn ../pnr/top_eco $(REVB_LAYOUT_DIR)/top
	@status=0; \
	$(MAKE) --no-print-directory own-checks LAYOUT_DIR=$(REVB_LAYOUT_DIR) CHECKS_DIR=$(BUILD)/checks_revb \
	  SLICE_SYNTH_NETLIST=$(BUILD)/syn/fpi_slice_eco/synth.v CHECK_LAYOUT_TARGETS= CHECK_SYNTH_TARGETS= \
	  GATING_DESIGN=design_eco.json OWN_CHECKS="$(filter-out check-handoff-sdc rate-cases,$(OWN_CHECKS))" OWN_LAYOUT_RUNS= || status=1; \
	$(MAKE) --no-print-directory check-frozen-top check-frozen-top-bad check-grid-eco check-grid-eco-bad check-handoff-sdc-revb \
	  eco-check-ways eco-check-ways-layout eco-check-ways-bad prove-touch-reentry-bad \
	  eco-check-meetings eco-check-meetings-layout eco-check-meetings-bad rate-cases-revb rate-cases-revb-layout \
	  CHECKS_DIR=$(BUILD)/checks_revb || status=1; \
	exit $$status
