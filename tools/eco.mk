# ECO OF THE ROUTED SLICE
# The changed RTL is a copy of rtl/ with ECO_RTL_PATCH applied. It is
# synthesized with the base's script and constraints, the patch script finds
# the edits against the routed base database, and the layout script applies,
# places, repairs and routes them. The base database is never written.
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_SYN_DIR := $(BUILD)/syn/fpi_slice_eco
ECO_SLICE_DIR ?= $(PNR_DIR)/slice_eco
ECO_SLICE_RTL := $(SLICE_RTL:rtl/%=$(ECO_SYN_DIR)/rtl/%)
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_VIEWS := $(ECO_SLICE_DIR)/fpi_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE_DIR)/fpi_slice_$(corner).lib)
PNR_ENV_slice_eco = FLOW_DIR=$(CURDIR)/flow LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(CURDIR)/tools/eco_hooks.tcl \
  LEVEL=slice BUILD_DIR=$(ECO_SLICE_DIR) \
  THREADS=$(PNR_THREADS) SDC_FILE=$(SLICE_SDC)

.PHONY: slice-eco prove-slice-eco prove-slice-eco-bad eco-patch-bad check-scan-eco

$(ECO_SLICE_DIR):
	mkdir -p $@

# CHANGED RTL
# Copied again whenever the patch or the base RTL changes.
$(ECO_SYN_DIR)/rtl.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_RTL_PATCH) || { echo "no ECO patch $(ECO_RTL_PATCH)"; exit 1; }
	@sha256sum $(ECO_RTL_PATCH) $(SLICE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYN_DIR)/rtl/.patched: $(ECO_SYN_DIR)/rtl.sha256
	rm -rf $(ECO_SYN_DIR)/rtl
	cp -r rtl $(ECO_SYN_DIR)/rtl
	patch -p1 -s -d $(ECO_SYN_DIR) < $(ECO_RTL_PATCH)
	@touch $@

# SYNTHESIS OF THE CHANGED RTL
$(ECO_SYN_DIR)/synth.v: $(ECO_SYN_DIR)/rtl/.patched tools/synth.tcl constraints/fpi_slice.sdc
	SYN_THREADS=$(SYN_THREADS) gatesyn tools/synth.tcl fpi_slice $(@D) constraints/fpi_slice.sdc $(ECO_SLICE_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(check_constraints)

# EDITS
$(ECO_SLICE_DIR)/eco_edits.tcl: $(SYN_DIR)/fpi_slice/synth.v $(ECO_SYN_DIR)/synth.v $(PNR_DIR)/slice/10_route.odb \
    scripts/eco_patch.py | $(ECO_SLICE_DIR)
	@rm -f $@
	$(PYTHON) scripts/eco_patch.py --base $(SYN_DIR)/fpi_slice/synth.v --eco $(ECO_SYN_DIR)/synth.v \
	  --layout $(PNR_DIR)/slice/final.v --platform $(ECO_PLATFORM) --edits $@ --work $(ECO_SLICE_DIR)/patch \
	  > $(ECO_SLICE_DIR)/eco_patch.log 2>&1 || { grep -v "changed endpoint" $(ECO_SLICE_DIR)/eco_patch.log | tail -20; exit 1; }
	@grep -v "changed endpoint" $(ECO_SLICE_DIR)/eco_patch.log

# LAYOUT
$(ECO_SLICE_DIR)/10_route.odb: $(ECO_SLICE_DIR)/eco_edits.tcl $(PNR_DIR)/slice/10_route.odb flow/slice/eco.tcl \
    flow/slice/settings.tcl $(SLICE_SDC) $(PNR_COMMON) tools/eco_hooks.tcl
	@echo "layout slice ECO"
	@rm -f $@
	@$(PNR_ENV_slice_eco) BASE_DB=$(PNR_DIR)/slice/10_route.odb EDITS_FILE=$(ECO_SLICE_DIR)/eco_edits.tcl \
	  $(LAYPNR) -exit flow/slice/eco.tcl > $(ECO_SLICE_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_SLICE_DIR)/eco.log; mv -f $@ $(ECO_SLICE_DIR)/10_route_failed.odb 2>/dev/null; exit 1; }
	@grep -hE -A3 "^(ECO|SCAN|ROUTE|SLACK|UTILIZATION)" $(ECO_SLICE_DIR)/eco.log | grep -v "^--"

# VIEWS
# As for the base, each corner's Liberty in a session of its own.
$(ECO_SLICE_DIR)/views.sdc: $(SLICE_SDC) | $(ECO_SLICE_DIR)
	grep -v set_driving_cell $< > $@

$(ECO_SLICE_DIR)/fpi_slice.lef: $(ECO_SLICE_DIR)/10_route.odb flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_slice_eco) VIEW=lef $(LAYPNR) -exit flow/views.tcl > $(ECO_SLICE_DIR)/views_lef.log 2>&1 \
	  || { tail -30 $(ECO_SLICE_DIR)/views_lef.log; exit 1; }

$(ECO_SLICE_DIR)/fpi_slice_%.lib: $(ECO_SLICE_DIR)/10_route.odb $(ECO_SLICE_DIR)/views.sdc flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_slice_eco) VIEW=$* SDC_FILE=$(ECO_SLICE_DIR)/views.sdc $(LAYPNR) -exit flow/views.tcl \
	  > $(ECO_SLICE_DIR)/views_$*.log 2>&1 || { tail -30 $(ECO_SLICE_DIR)/views_$*.log; exit 1; }

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/10_route.odb flow/gds.py
	@klayout -zz -r flow/gds.py -rd tech=$(GDS_TECH) -rd lefs="$(KIT_LEFS)" -rd def_file=$(ECO_SLICE_DIR)/final.def \
	  -rd design=fpi_slice -rd cells="$(KIT_GDS)" -rd allow_empty='^fakeram' -rd pin_metal=1 -rd out_file=$@ \
	  > $(ECO_SLICE_DIR)/gds.log 2>&1 || { tail -30 $(ECO_SLICE_DIR)/gds.log; exit 1; }

slice-eco: $(ECO_SLICE_DIR)/10_route.odb $(ECO_SLICE_DIR)/final.gds $(ECO_VIEWS)

# EQUIVALENCE
# The ECO netlist against the changed RTL, with the changed RTL's synthesis
# as hints. The bad case swaps two inputs of one new gate that do not
# commute, and must be refused: not equivalent (1) or no proof (2), either
# of which fails prove-slice-eco.
prove-slice-eco: $(ECO_SLICE_DIR)/10_route.odb
	bash tools/eqcheck.sh fpi_slice $(ECO_SLICE_DIR)/final.v $(ECO_SYN_DIR)/stages $(SYN_DIR)/eqcheck/fpi_slice_eco \
	  $(ECO_SLICE_RTL)

prove-slice-eco-bad: $(ECO_SLICE_DIR)/10_route.odb
	$(PYTHON) scripts/swap_pins.py --netlist $(ECO_SLICE_DIR)/final.v --prefix eco_gate_ --output $(ECO_SLICE_DIR)/final_swapped.v
	@status=0; bash tools/eqcheck.sh fpi_slice $(ECO_SLICE_DIR)/final_swapped.v $(ECO_SYN_DIR)/stages \
	  $(SYN_DIR)/eqcheck/fpi_slice_eco_bad $(ECO_SLICE_RTL) || status=$$?; \
	case $$status in \
	  1|2) echo "PASS prove-slice-eco-bad: the swapped netlist was refused ($$status)" ;; \
	  *) echo "FAIL prove-slice-eco-bad: the equivalence check ended with $$status"; exit 1 ;; \
	esac

# PROOF OF THE EDITS
# The patch script proves its edited netlist before it writes the edit list.
# The bad case leaves one edit out, and the script must refuse it.
eco-patch-bad: $(SYN_DIR)/fpi_slice/synth.v $(ECO_SYN_DIR)/synth.v $(PNR_DIR)/slice/10_route.odb scripts/eco_patch.py \
    | $(ECO_SLICE_DIR)
	@if $(PYTHON) scripts/eco_patch.py --base $(SYN_DIR)/fpi_slice/synth.v --eco $(ECO_SYN_DIR)/synth.v \
	  --layout $(PNR_DIR)/slice/final.v --platform $(ECO_PLATFORM) --edits $(ECO_SLICE_DIR)/eco_edits_bad.tcl \
	  --work $(ECO_SLICE_DIR)/patch_bad --leave-out-edit 0 > $(ECO_SLICE_DIR)/eco_patch_bad.log 2>&1; then \
	  echo "FAIL eco-patch-bad: the edits with one left out were accepted"; exit 1; fi
	@grep -q "not proved equal" $(ECO_SLICE_DIR)/eco_patch_bad.log \
	  || { tail -5 $(ECO_SLICE_DIR)/eco_patch_bad.log; echo "FAIL eco-patch-bad: refused for another reason"; exit 1; }
	@echo "PASS eco-patch-bad: $$(grep -m1 "left out" $(ECO_SLICE_DIR)/eco_patch_bad.log)"

# SCAN SHIFT
check-scan-eco: $(ECO_SLICE_DIR)/10_route.odb
	$(PYTHON) scripts/check_scan.py --netlist $(ECO_SLICE_DIR)/final.v --top fpi_slice --chains 4 \
	  $(SCAN_ARGUMENTS) --work $(CHECKS_DIR)/scan_slice_eco

# PICTURE
# The routed ECO slice, with the ECO's new cells marked in blue.
$(ECO_SLICE_DIR)/eco_map.png: $(ECO_SLICE_DIR)/10_route.odb flow/layout_map.py
	$(PYTHON) flow/layout_map.py --def $(ECO_SLICE_DIR)/final.def --pixels 600 --highlight eco_gate_ --output $@
