export FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
SLICE_NETLIST ?= build/syn/fpi_slice/synth.v
TOP_NETLIST ?= build/syn/fpi_top/synth.v
SLICE_SDC ?= constraints/fpi_slice.sdc
TOP_SDC ?= constraints/fpi_top.sdc

PNR_COMMON := flow/common.tcl tools/layout_hooks.tcl
LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
SLICE_VIEWS := $(PNR_DIR)/slice/fpi_slice.lef \
               $(foreach corner,slow typical fast,$(PNR_DIR)/slice/fpi_slice_$(corner).lib)

PNR_ENV_slice = FLOW_DIR=$(CURDIR)/flow LAYOUT_HOOKS=$(LAYOUT_HOOKS) LEVEL=slice BUILD_DIR=$(PNR_DIR)/slice THREADS=$(PNR_THREADS) \
  NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
PNR_ENV_top = FLOW_DIR=$(CURDIR)/flow LAYOUT_HOOKS=$(LAYOUT_HOOKS) EDIT_HOOKS=$(CURDIR)/tools/edit_hooks.tcl LEVEL=top BUILD_DIR=$(PNR_DIR)/top THREADS=$(PNR_THREADS) \
  NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  BLOCK_LEFS="$(PNR_DIR)/slice/fpi_slice.lef" \
  BLOCK_LIBS_SLOW="$(PNR_DIR)/slice/fpi_slice_slow.lib" \
  BLOCK_LIBS_TYPICAL="$(PNR_DIR)/slice/fpi_slice_typical.lib" \
  BLOCK_LIBS_FAST="$(PNR_DIR)/slice/fpi_slice_fast.lib"

.PHONY: slice-place top-place slice-views slice-picture top-picture slice-congestion check-floorplan pnr-clean FORCE \
  slice-route top-route slice-gds top-gds signoff
FORCE:

$(PNR_DIR)/slice $(PNR_DIR)/top:
	mkdir -p $@

# pnr_stage LEVEL, STAGE, PREVIOUS STAGE, SCRIPT, OTHER INPUTS
# A stage is redone when the checksums of its inputs change, not their dates.
# STAGE.key holds them with the key of the stage before, and is rewritten
# only when its content differs.
define pnr_stage
$(PNR_DIR)/$(1)/$(2).key: $(if $(3),$(PNR_DIR)/$(1)/$(3).key) $(4) $(5) $(PNR_COMMON) FORCE | $(PNR_DIR)/$(1)
	@{ $(if $(3),cat $(PNR_DIR)/$(1)/$(3).key;) md5sum $(4) $(5) $(PNR_COMMON); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1)/$(2).odb: $(PNR_DIR)/$(1)/$(2).key $(if $(3),$(PNR_DIR)/$(1)/$(3).odb)
	@echo "layout $(1) $(2)"
	@$(PNR_ENV_$(1)) $(LAYPNR) -exit $(4) > $(PNR_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$(1)/$(2).log; exit 1; }
endef

# SLICE
$(eval $(call pnr_stage,slice,1_floorplan,,flow/slice/floorplan.tcl,flow/slice/settings.tcl $(SLICE_NETLIST)))
$(eval $(call pnr_stage,slice,2_pins,1_floorplan,flow/slice/pins.tcl,flow/slice/settings.tcl flow/edge_pins.tcl))
$(eval $(call pnr_stage,slice,3_macros,2_pins,flow/slice/macros.tcl,flow/slice/settings.tcl))
$(eval $(call pnr_stage,slice,4_grid,3_macros,flow/slice/grid.tcl,flow/slice/settings.tcl))
$(eval $(call pnr_stage,slice,5_scan,4_grid,flow/scan_swap.tcl,flow/slice/settings.tcl))
$(eval $(call pnr_stage,slice,6_global,5_scan,flow/place_global.tcl,flow/slice/settings.tcl flow/scan_stitch.tcl $(SLICE_SDC)))
$(eval $(call pnr_stage,slice,7_placed,6_global,flow/place_repair.tcl,flow/slice/settings.tcl $(SLICE_SDC)))
$(eval $(call pnr_stage,slice,8_cts,7_placed,flow/clock_tree.tcl,flow/slice/settings.tcl $(SLICE_SDC)))
$(eval $(call pnr_stage,slice,9_groute,8_cts,flow/route_global.tcl,flow/slice/settings.tcl $(SLICE_SDC)))
$(eval $(call pnr_stage,slice,10_route,9_groute,flow/route_detail.tcl,flow/slice/settings.tcl $(SLICE_SDC)))


# Views of the routed slice for the top. Each corner's Liberty is written in a
# session of its own, from the SDC without its driving cells.
$(PNR_DIR)/slice/views.sdc: $(SLICE_SDC) | $(PNR_DIR)/slice
	grep -v set_driving_cell $< > $@

$(PNR_DIR)/slice/fpi_slice.lef: $(PNR_DIR)/slice/10_route.odb flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_slice) VIEW=lef $(LAYPNR) -exit flow/views.tcl > $(PNR_DIR)/slice/views_lef.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/slice/views_lef.log; exit 1; }

$(PNR_DIR)/slice/fpi_slice_%.lib: $(PNR_DIR)/slice/10_route.odb $(PNR_DIR)/slice/views.sdc flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_slice) VIEW=$* SDC_FILE=$(PNR_DIR)/slice/views.sdc $(LAYPNR) -exit flow/views.tcl \
	  > $(PNR_DIR)/slice/views_$*.log 2>&1 || { tail -30 $(PNR_DIR)/slice/views_$*.log; exit 1; }

# GDS
# The routed DEF is streamed with the kit's cell layouts. The SRAMs have none
# and stay empty. The top takes the slice's GDS for its four instances, and
# the slice's pins are drawn as metal so that the top's wires land on it.
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/slice/final.gds: $(PNR_DIR)/slice/10_route.odb flow/gds.py
	@klayout -zz -r flow/gds.py -rd tech=$(GDS_TECH) -rd lefs="$(KIT_LEFS)" -rd def_file=$(PNR_DIR)/slice/final.def \
	  -rd design=fpi_slice -rd cells="$(KIT_GDS)" -rd allow_empty='^fakeram' -rd pin_metal=1 -rd out_file=$@ \
	  > $(PNR_DIR)/slice/gds.log 2>&1 || { tail -30 $(PNR_DIR)/slice/gds.log; exit 1; }

$(PNR_DIR)/top/final.gds: $(PNR_DIR)/top/10_route.odb $(PNR_DIR)/slice/final.gds flow/gds.py
	@klayout -zz -r flow/gds.py -rd tech=$(GDS_TECH) -rd lefs="$(KIT_LEFS) $(PNR_DIR)/slice/fpi_slice.lef" \
	  -rd def_file=$(PNR_DIR)/top/final.def -rd design=fpi_top -rd cells="$(KIT_GDS)" \
	  -rd blocks=$(PNR_DIR)/slice/final.gds -rd allow_empty='^fakeram' -rd out_file=$@ \
	  > $(PNR_DIR)/top/gds.log 2>&1 || { tail -30 $(PNR_DIR)/top/gds.log; exit 1; }

# TOP
$(eval $(call pnr_stage,top,1_floorplan,,flow/top/floorplan.tcl,flow/top/settings.tcl $(TOP_NETLIST) $(SLICE_VIEWS)))
$(eval $(call pnr_stage,top,2_pins,1_floorplan,flow/top/pins.tcl,flow/top/settings.tcl flow/edge_pins.tcl))
$(eval $(call pnr_stage,top,3_macros,2_pins,flow/top/macros.tcl,flow/top/settings.tcl))
$(eval $(call pnr_stage,top,4_grid,3_macros,flow/top/grid.tcl,flow/top/settings.tcl))
$(eval $(call pnr_stage,top,5_scan,4_grid,flow/scan_swap.tcl,flow/top/settings.tcl))
$(eval $(call pnr_stage,top,6_global,5_scan,flow/place_global.tcl,flow/top/settings.tcl flow/scan_stitch.tcl $(TOP_SDC)))
$(eval $(call pnr_stage,top,7_placed,6_global,flow/place_repair.tcl,flow/top/settings.tcl $(TOP_SDC)))
$(eval $(call pnr_stage,top,8_cts,7_placed,flow/clock_tree.tcl,flow/top/settings.tcl $(TOP_SDC)))
$(eval $(call pnr_stage,top,9_groute,8_cts,flow/route_global.tcl,flow/top/settings.tcl $(TOP_SDC)))
$(eval $(call pnr_stage,top,10_route,9_groute,flow/top/route_detail.tcl,tools/edit_hooks.tcl flow/top/settings.tcl $(TOP_SDC)))

# PICTURES
# laypnr draws nothing, so OpenROAD reads the placed DEF. The maps for the run
# records are drawn from the DEF alone, small enough to commit.
$(PNR_DIR)/%/placed.png: $(PNR_DIR)/%/7_placed.odb flow/picture.tcl
	@FLOW_DIR=$(CURDIR)/flow LEVEL=$* BUILD_DIR=$(PNR_DIR)/$* $(if $(filter top,$*),BLOCK_LEFS=$(PNR_DIR)/slice/fpi_slice.lef) \
	  DEF_FILE=$(PNR_DIR)/$*/placed.def IMAGE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/$*/picture.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$*/picture.log; exit 1; }

$(PNR_DIR)/%/routed.png: $(PNR_DIR)/%/10_route.odb flow/picture.tcl
	@FLOW_DIR=$(CURDIR)/flow LEVEL=$* BUILD_DIR=$(PNR_DIR)/$* $(if $(filter top,$*),BLOCK_LEFS=$(PNR_DIR)/slice/fpi_slice.lef) \
	  DEF_FILE=$(PNR_DIR)/$*/final.def IMAGE_FILE=$(CURDIR)/$@ PIXELS=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/$*/picture_routed.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$*/picture_routed.log; exit 1; }

# CONGESTION
# Global route of the placed slice, as a check of its channels; the map is
# drawn from the router's congestion report.
$(PNR_DIR)/slice/congestion.rpt: $(PNR_DIR)/slice/7_placed.odb flow/route_check.tcl
	@$(PNR_ENV_slice) $(LAYPNR) -exit flow/route_check.tcl > $(PNR_DIR)/slice/route_check.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/slice/route_check.log; exit 1; }
	@grep -E "GRT-(9012|0115)" $(PNR_DIR)/slice/route_check.log || true

$(PNR_DIR)/slice/congestion.png: $(PNR_DIR)/slice/congestion.rpt flow/layout_map.py
	$(PYTHON) flow/layout_map.py --def $(PNR_DIR)/slice/placed.def --congestion $< --output $@

$(PNR_DIR)/%/placed_map.png: $(PNR_DIR)/%/7_placed.odb flow/layout_map.py
	$(PYTHON) flow/layout_map.py --def $(PNR_DIR)/$*/placed.def $(if $(filter top,$*),--lef $(PNR_DIR)/slice/fpi_slice.lef) \
	  --pixels 600 --output $@

slice-place: $(PNR_DIR)/slice/7_placed.odb
slice-views: $(SLICE_VIEWS)
slice-picture: $(PNR_DIR)/slice/placed.png $(PNR_DIR)/slice/placed_map.png
slice-congestion: $(PNR_DIR)/slice/congestion.png
top-place: $(PNR_DIR)/top/7_placed.odb
top-picture: $(PNR_DIR)/top/placed.png $(PNR_DIR)/top/placed_map.png

slice-route: $(PNR_DIR)/slice/10_route.odb
slice-gds: $(PNR_DIR)/slice/final.gds $(SLICE_VIEWS)
top-route: $(PNR_DIR)/top/10_route.odb
top-gds: $(PNR_DIR)/top/final.gds

# SIGN-OFF
# Both levels of the base revision are built to GDS first, then judged one at
# a time, the slice first, because the top's run reads the slice's. The
# project's own checks follow. Revision B's patched copy of the RTL and bench
# is then made, its slice rebuilt from the base slice's routed database by the
# ECO, proved equal to its RTL, and judged the
# same way. A failing level or check does not stop the others. Whole runs keep
# folders of their own, which partial runs without --out do not empty.
signoff: $(PNR_DIR)/slice/final.gds $(SLICE_VIEWS) $(PNR_DIR)/top/final.gds
	@status=0; \
	signoff run signoff/fpi_slice.toml --out build/signoff/fpi_slice_whole || status=1; \
	signoff run signoff/fpi_top.toml --out build/signoff/fpi_top_whole || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if $(MAKE) --no-print-directory eco slice-eco top-eco; then \
	  $(MAKE) --no-print-directory prove-slice-eco || status=1; \
	  signoff run signoff/fpi_slice_eco.toml --out build/signoff/fpi_slice_eco_whole || status=1; \
	  signoff run signoff/fpi_top_eco.toml --out build/signoff/fpi_top_eco_whole || status=1; \
	  $(MAKE) --no-print-directory own-checks-revb || status=1; \
	else echo "FAIL revision B: the ECO did not build"; status=1; fi; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels. The
# SDC is the hand-off SDC below, which needs no helper. The
# top's views are written like the slice's, one corner a session, from its SDC
# without driving cells. One set of RC rules serves every corner, so each
# level has one SPEF.
HANDOFF_DIR ?= build/handoff
TOP_VIEWS := $(PNR_DIR)/top/fpi_top.lef \
             $(foreach corner,slow typical fast,$(PNR_DIR)/top/fpi_top_$(corner).lib)

$(PNR_DIR)/top/views.sdc: $(TOP_SDC) | $(PNR_DIR)/top
	grep -v set_driving_cell $< > $@

$(PNR_DIR)/top/fpi_top.lef: $(PNR_DIR)/top/10_route.odb flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_top) VIEW=lef $(LAYPNR) -exit flow/views.tcl > $(PNR_DIR)/top/views_lef.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/top/views_lef.log; exit 1; }

$(PNR_DIR)/top/fpi_top_%.lib: $(PNR_DIR)/top/10_route.odb $(PNR_DIR)/top/views.sdc flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_top) VIEW=$* SDC_FILE=$(PNR_DIR)/top/views.sdc $(LAYPNR) -exit flow/views.tcl \
	  > $(PNR_DIR)/top/views_$*.log 2>&1 || { tail -30 $(PNR_DIR)/top/views_$*.log; exit 1; }

$(PNR_DIR)/%/final.spef: $(PNR_DIR)/%/10_route.odb scripts/extract_spef.tcl
	@ODB_FILE=$< SPEF_FILE=$@ THREADS=$(PNR_THREADS) $(LAYPNR) -exit scripts/extract_spef.tcl > $(PNR_DIR)/$*/spef.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$*/spef.log; exit 1; }

# copy_views LEVEL, FOLDER, LAYOUT FOLDER, SPEF, SDC, VIEW FILES
define copy_views
	@mkdir -p $(2)/$(1)
	cp $(3)/final.gds $(2)/$(1)/$(1).gds
	cp $(6) $(2)/$(1)/
	cp $(3)/final.v $(2)/$(1)/$(1).v
	cp $(4) $(2)/$(1)/$(1).spef
	cp $(5) $(2)/$(1)/$(1).sdc
endef

# REVISION B
# Revision B changes only the slice, by the ECO on its routed database
# (tools/eco.mk). The top's logic and layout are frozen, so its database is
# the base top's, taken with the ECO slice's GDS and views.
ECO_SLICE_DIR ?= $(PNR_DIR)/slice_eco
TOP_ECO_DIR ?= $(PNR_DIR)/top_eco
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/fpi_slice.lef \
                   $(foreach corner,slow typical fast,$(ECO_SLICE_DIR)/fpi_slice_$(corner).lib)
TOP_ECO_VIEWS := $(TOP_ECO_DIR)/fpi_top.lef \
                 $(foreach corner,slow typical fast,$(TOP_ECO_DIR)/fpi_top_$(corner).lib)
PNR_ENV_top_eco = FLOW_DIR=$(CURDIR)/flow LAYOUT_HOOKS=$(LAYOUT_HOOKS) LEVEL=top BUILD_DIR=$(TOP_ECO_DIR) THREADS=$(PNR_THREADS) \
  BLOCK_LEFS="$(ECO_SLICE_DIR)/fpi_slice.lef" \
  BLOCK_LIBS_SLOW="$(ECO_SLICE_DIR)/fpi_slice_slow.lib" \
  BLOCK_LIBS_TYPICAL="$(ECO_SLICE_DIR)/fpi_slice_typical.lib" \
  BLOCK_LIBS_FAST="$(ECO_SLICE_DIR)/fpi_slice_fast.lib"

.PHONY: top-eco top-eco-views
$(TOP_ECO_DIR)/10_route.odb: $(PNR_DIR)/top/10_route.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/top/final.def $(PNR_DIR)/top/final.v $(@D)/
	cp $< $@

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/10_route.odb $(ECO_SLICE_DIR)/final.gds flow/gds.py
	@klayout -zz -r flow/gds.py -rd tech=$(GDS_TECH) -rd lefs="$(KIT_LEFS) $(ECO_SLICE_DIR)/fpi_slice.lef" \
	  -rd def_file=$(TOP_ECO_DIR)/final.def -rd design=fpi_top -rd cells="$(KIT_GDS)" \
	  -rd blocks=$(ECO_SLICE_DIR)/final.gds -rd allow_empty='^fakeram' -rd out_file=$@ \
	  > $(TOP_ECO_DIR)/gds.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/gds.log; exit 1; }

$(TOP_ECO_DIR)/views.sdc: $(TOP_SDC) | $(TOP_ECO_DIR)/10_route.odb
	grep -v set_driving_cell $< > $@

$(TOP_ECO_DIR)/fpi_top.lef: $(TOP_ECO_DIR)/10_route.odb flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_top_eco) VIEW=lef $(LAYPNR) -exit flow/views.tcl > $(TOP_ECO_DIR)/views_lef.log 2>&1 \
	  || { tail -30 $(TOP_ECO_DIR)/views_lef.log; exit 1; }

$(TOP_ECO_DIR)/fpi_top_%.lib: $(TOP_ECO_DIR)/10_route.odb $(TOP_ECO_DIR)/views.sdc $(ECO_SLICE_VIEWS) flow/views.tcl $(PNR_COMMON)
	@$(PNR_ENV_top_eco) VIEW=$* SDC_FILE=$(TOP_ECO_DIR)/views.sdc $(LAYPNR) -exit flow/views.tcl \
	  > $(TOP_ECO_DIR)/views_$*.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/views_$*.log; exit 1; }

top-eco: $(TOP_ECO_DIR)/final.gds
top-eco-views: $(TOP_ECO_VIEWS)

# HAND-OFF SDC
# The constraints find the register nearest each clock's mean arrival with the
# sign-off command's SDC helper, which an integrator does not have. A session
# on the routed layout names that register for each mode and corner, and the
# hand-off SDC holds the names in a table (scripts/handoff_sdc.py). A second
# session reads the hand-off SDC at each mode and corner, and the constraints
# that the timer then holds must equal those read from the project's SDC.
# handoff_sdc_rules FOLDER, LAYOUT ENVIRONMENT, SPEF, SDC
HANDOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
define handoff_sdc_rules
$(1)/references/%.txt: $(1)/10_route.odb $(3) $(4) flow/reference_pins.tcl $(PNR_COMMON)
	@mkdir -p $$(@D)
	@$$(PNR_ENV_$(2)) THREADS=2 SPEF_FILE=$(3) SDC_FILE=$(4) MODE=$$(word 1,$$(subst _, ,$$*)) \
	  VIEW=$$(word 2,$$(subst _, ,$$*)) RESULT_FILE=$$@ $(LAYPNR) -exit flow/reference_pins.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }

$(1)/handoff.sdc: $(foreach session,$(HANDOFF_SESSIONS),$(1)/references/$(session).txt) scripts/handoff_sdc.py
	@$(PYTHON) scripts/handoff_sdc.py build --sdc $(4) --references $$(filter %.txt,$$^) --out $$@

$(1)/references/given_%.sdc: $(1)/handoff.sdc $(1)/references/%.txt
	@$$(PNR_ENV_$(2)) THREADS=2 SPEF_FILE=$(3) SDC_FILE=$$< SDC_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  MODE=$$(word 1,$$(subst _, ,$$*)) VIEW=$$(word 2,$$(subst _, ,$$*)) RESULT_FILE=$$(basename $$@) \
	  $(LAYPNR) -exit flow/reference_pins.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

$(1)/handoff_sdc.ok: $(foreach session,$(HANDOFF_SESSIONS),$(1)/references/given_$(session).sdc)
	@for session in $(HANDOFF_SESSIONS); do \
	  $(PYTHON) scripts/handoff_sdc.py compare $(1)/references/$$$$session.txt.sdc \
	    $(1)/references/given_$$$$session.sdc || { echo "FAIL check-handoff-sdc: $(1) $$$$session"; exit 1; }; \
	done
	@touch $$@
endef
$(eval $(call handoff_sdc_rules,$(PNR_DIR)/slice,slice,$(PNR_DIR)/slice/final.spef,$(SLICE_SDC)))
$(eval $(call handoff_sdc_rules,$(PNR_DIR)/top,top,$(PNR_DIR)/top/final.spef,$(TOP_SDC)))
$(eval $(call handoff_sdc_rules,$(ECO_SLICE_DIR),slice_eco,$(ECO_SLICE_DIR)/final.spef,$(SLICE_SDC)))
$(eval $(call handoff_sdc_rules,$(TOP_ECO_DIR),top_eco,$(PNR_DIR)/top/final.spef,$(TOP_SDC)))

# Bad case: the hand-off SDC with the slow and fast reference pins of clk in
# the functional mode swapped must give other constraints at the slow corner.
.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad: $(PNR_DIR)/slice/handoff.sdc $(PNR_DIR)/slice/references/func_slow.txt
	@slow=$$(awk '$$1 == "func" && $$2 == "slow" && $$3 == "clk" {print $$4}' $(PNR_DIR)/slice/references/func_slow.txt); \
	fast=$$(awk '$$1 == "func" && $$2 == "fast" && $$3 == "clk" {print $$4}' $(PNR_DIR)/slice/references/func_fast.txt); \
	test -n "$$slow" && test -n "$$fast" && test "$$slow" != "$$fast" \
	  || { echo "check-handoff-sdc-bad: the slow and fast reference pins are not two pins"; exit 1; }; \
	$(PYTHON) -c 'import sys; t = open(sys.argv[1]).read(); a, b = "{func slow clk} {" + sys.argv[2] + "}", "{func fast clk} {" + sys.argv[3] + "}"; \
	  assert a in t and b in t, "table rows not found"; \
	  open(sys.argv[4], "w").write(t.replace(a, "@").replace(b, a.replace(sys.argv[2], sys.argv[3])).replace("@", b.replace(sys.argv[3], sys.argv[2])))' \
	  $(PNR_DIR)/slice/handoff.sdc "$$slow" "$$fast" $(PNR_DIR)/slice/references/bad_handoff.sdc || exit 1; \
	$(PNR_ENV_slice) THREADS=2 SPEF_FILE=$(PNR_DIR)/slice/final.spef SDC_FILE=$(PNR_DIR)/slice/references/bad_handoff.sdc \
	  SDC_CORNER=slow MODE=func VIEW=slow RESULT_FILE=$(PNR_DIR)/slice/references/bad_func_slow \
	  $(LAYPNR) -exit flow/reference_pins.tcl > $(PNR_DIR)/slice/references/bad_func_slow.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/slice/references/bad_func_slow.log; exit 1; }; \
	if $(PYTHON) scripts/handoff_sdc.py compare $(PNR_DIR)/slice/references/func_slow.txt.sdc \
	  $(PNR_DIR)/slice/references/bad_func_slow.sdc > $(PNR_DIR)/slice/references/bad_compare.log 2>&1; then \
	  echo "FAIL check-handoff-sdc-bad: the swapped reference pins passed"; exit 1; \
	else echo "PASS check-handoff-sdc-bad: $$(tail -1 $(PNR_DIR)/slice/references/bad_compare.log)"; fi

.PHONY: check-handoff-sdc check-handoff-sdc-revb
check-handoff-sdc: $(PNR_DIR)/slice/handoff_sdc.ok $(PNR_DIR)/top/handoff_sdc.ok
	@echo "PASS $@: the hand-off SDC of both levels gives the project SDC's constraints in both modes at every corner"
check-handoff-sdc-revb: $(ECO_SLICE_DIR)/handoff_sdc.ok $(TOP_ECO_DIR)/handoff_sdc.ok
	@echo "PASS $@: the hand-off SDC of both levels of revision B gives the project SDC's constraints in both modes at every corner"

.PHONY: handoff handoff-base handoff-revb
handoff: handoff-base handoff-revb

# Each revision's folder has a manifest that names the commit and, for each
# level, the sign-off run that judged the layout its views come from.
handoff-base: $(PNR_DIR)/slice/final.gds $(SLICE_VIEWS) $(PNR_DIR)/slice/final.spef \
              $(PNR_DIR)/top/final.gds $(TOP_VIEWS) $(PNR_DIR)/top/final.spef \
              $(PNR_DIR)/slice/handoff_sdc.ok $(PNR_DIR)/top/handoff_sdc.ok
	@rm -rf $(HANDOFF_DIR)/base
	$(call copy_views,fpi_slice,$(HANDOFF_DIR)/base,$(PNR_DIR)/slice,$(PNR_DIR)/slice/final.spef,$(PNR_DIR)/slice/handoff.sdc,$(SLICE_VIEWS))
	$(call copy_views,fpi_top,$(HANDOFF_DIR)/base,$(PNR_DIR)/top,$(PNR_DIR)/top/final.spef,$(PNR_DIR)/top/handoff.sdc,$(TOP_VIEWS))
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/base --revision base \
	  --report fpi_slice=build/signoff/fpi_slice_whole/report.json --layout fpi_slice=$(PNR_DIR)/slice/final.def \
	  --report fpi_top=build/signoff/fpi_top_whole/report.json --layout fpi_top=$(PNR_DIR)/top/final.def

# The top's wires are the base top's, so revision B takes its SPEF.
handoff-revb: $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE_DIR)/final.spef \
              $(TOP_ECO_DIR)/final.gds $(TOP_ECO_VIEWS) $(PNR_DIR)/top/final.spef \
              $(ECO_SLICE_DIR)/handoff_sdc.ok $(TOP_ECO_DIR)/handoff_sdc.ok
	@rm -rf $(HANDOFF_DIR)/revb
	$(call copy_views,fpi_slice,$(HANDOFF_DIR)/revb,$(ECO_SLICE_DIR),$(ECO_SLICE_DIR)/final.spef,$(ECO_SLICE_DIR)/handoff.sdc,$(ECO_SLICE_VIEWS))
	$(call copy_views,fpi_top,$(HANDOFF_DIR)/revb,$(TOP_ECO_DIR),$(PNR_DIR)/top/final.spef,$(TOP_ECO_DIR)/handoff.sdc,$(TOP_ECO_VIEWS))
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/revb --revision B \
	  --report fpi_slice=build/signoff/fpi_slice_eco_whole/report.json --layout fpi_slice=$(ECO_SLICE_DIR)/final.def \
	  --report fpi_top=build/signoff/fpi_top_eco_whole/report.json --layout fpi_top=$(TOP_ECO_DIR)/final.def

# FLOORPLAN AND SCAN CHECK
# The case in tests/cases breaks the rules on purpose and must be refused.
check-floorplan: $(PNR_DIR)/slice/7_placed.odb $(PNR_DIR)/top/7_placed.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(PNR_DIR)/slice/placed.def
	$(PYTHON) scripts/check_floorplan.py --level top --def $(PNR_DIR)/top/placed.def --lef $(PNR_DIR)/slice/fpi_slice.lef
	@if $(PYTHON) scripts/check_floorplan.py --level slice --def tests/cases/floorplan_bad_slice.def \
	  > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed tests/cases/floorplan_bad_slice.def"; exit 1; \
	else echo "check_floorplan refused tests/cases/floorplan_bad_slice.def, as it must"; fi

pnr-clean:
	rm -rf $(PNR_DIR)/slice $(PNR_DIR)/top
