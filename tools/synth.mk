# SYNTHESIS
SYN_DIR := $(BUILD)/syn
SYN_THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpi_slice.json"))["files"]))')
SLICE_VIEW := $(BUILD)/pnr/slice/fpi_slice_slow.lib
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth synth-slice synth-top synth-entries
FORCE:
synth: synth-slice synth-top
synth-slice: $(SYN_DIR)/fpi_slice/synth.v
synth-top: $(SYN_DIR)/fpi_top/synth.v

# A constraint that names nothing or can't be applied fails the level, and its netlist is removed
define check_constraints
	@if grep -h "^Warning: \[SDC-" $(@D)/synth.log; then rm -f $@; echo "synthesis could not apply these constraints"; exit 1; fi
	@grep -h "FLOW-040" $(@D)/synth.log
endef

# A level is synthesized again only when the checksum of its inputs changes, not their dates
$(SYN_DIR)/fpi_slice/inputs.sha256: SYN_INPUTS = tools/synth.tcl constraints/fpi_slice.sdc $(SLICE_RTL)
$(SYN_DIR)/fpi_top/inputs.sha256: SYN_INPUTS = tools/synth.tcl constraints/fpi_top.sdc $(TOP_RTL) $(SLICE_VIEW)
$(SYN_DIR)/fpi_top/inputs.sha256: $(SLICE_VIEW)
$(SYN_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_DIR)/fpi_slice/synth.v: $(SYN_DIR)/fpi_slice/inputs.sha256
	SYN_THREADS=$(SYN_THREADS) gatesyn tools/synth.tcl fpi_slice $(@D) constraints/fpi_slice.sdc $(SLICE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(check_constraints)

# The slice is a hardened block at the top, so it stays a box here, timed by the view of the slice's own layout.
# A view older than the slice's ports stops synthesis, so the layout makes it first.
$(SYN_DIR)/fpi_top/synth.v: $(SYN_DIR)/fpi_top/inputs.sha256
	SYN_THREADS=$(SYN_THREADS) SYN_BLACKBOXES=fpi_slice SYN_BLOCK_LIBS=$(SLICE_VIEW) \
	  gatesyn tools/synth.tcl fpi_top $(@D) constraints/fpi_top.sdc $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(check_constraints)

# SIZING TRIAL
# The slice at each allowed INFLIGHT_ENTRIES, from a copy of the package
ENTRY_COUNTS ?= 8 16 24
synth-entries:
	@for entries in $(ENTRY_COUNTS); do \
	  folder=$(SYN_DIR)/entries/$$entries; mkdir -p $$folder; \
	  sed -E "s/(INFLIGHT_ENTRIES = )[0-9]+/\1$$entries/" rtl/fpi_pkg.sv > $$folder/fpi_pkg.sv; \
	  SYN_THREADS=$(SYN_THREADS) gatesyn tools/synth.tcl fpi_slice $$folder constraints/fpi_slice.sdc \
	    $$folder/fpi_pkg.sv $(filter-out rtl/fpi_pkg.sv,$(SLICE_RTL)) > $$folder/synth.log 2>&1 || exit 1; \
	  echo "INFLIGHT_ENTRIES=$$entries: $$(grep -h FLOW-040 $$folder/synth.log)"; \
	done

# EQUIVALENCE
# The last netlist of the slice's layout when there is one, else the synthesized one
SLICE_LAST_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/slice/placed.v) $(SYN_DIR)/fpi_slice/synth.v)
.PHONY: prove-slice
prove-slice: $(SYN_DIR)/fpi_slice/synth.v
	bash tools/eqcheck.sh fpi_slice $(SLICE_LAST_NETLIST) $(SYN_DIR)/fpi_slice/stages $(SYN_DIR)/eqcheck/fpi_slice $(SLICE_RTL)

# REVISION B
# The slice from the patched copy is synthesized by the ECO's rules (tools/eco.mk),
# with the same script and constraints; this is the name it goes by.
.PHONY: synth-slice-eco
synth-slice-eco: $(BUILD)/syn/fpi_slice_eco/synth.v
