# Top level: floorplan, bump map, placement and pictures.
# Included by tools/tools.mk, whose variables and stamp macro it uses.

TOP_BUILD ?= $(BUILD_DIR)/wcse_top
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
# Functional constraints: the flow set leaves scan_mode free, which opens its paths through
# every clamp to the ports.
TOP_SDC ?= $(call sdc_of,wcse_top)
TOP_SLICE_LEFS ?= $(BUILD_DIR)/wcse_slice_w/wcse_slice_w.lef $(BUILD_DIR)/wcse_slice_s/wcse_slice_s.lef
# Slow-corner timing views of both slices, once their flow has written them;
# until then the floorplan writes budget views from the slice pins.
TOP_SLICE_VIEWS := $(BUILD_DIR)/wcse_slice_w/wcse_slice_w_slow.lib $(BUILD_DIR)/wcse_slice_s/wcse_slice_s_slow.lib
TOP_SLICE_LIBS ?= $(if $(filter 2,$(words $(wildcard $(TOP_SLICE_VIEWS)))),$(TOP_SLICE_VIEWS))
TOP_TCL := $(sort $(wildcard flow/top/*.tcl))
PYTHON ?= python3

top_env = TOP_PLATFORM=$(PLATFORM_DIR) TOP_OUT=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_SLICE_LEFS="$(TOP_SLICE_LEFS)" TOP_SLICE_LIBS="$(TOP_SLICE_LIBS)" TOP_THREADS=$(THREADS)
run_top = $(top_env) $(LAYPNR) -exit $(1) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
top_settings = laypnr="$(shell $(LAYPNR) --version 2>/dev/null)" slice_libs="$(TOP_SLICE_LIBS)"

# FLOORPLAN
# Outline, slices and SRAMs, taps, power grid and pins
$(TOP_BUILD)/floorplan.inputs: FORCE $(TOP_NETLIST) $(TOP_SDC)
	$(call write_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LEFS) $(TOP_SLICE_LIBS) $(TOP_TCL),$(top_settings))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@mkdir -p $(@D)/reports
	$(call run_top,flow/top/floorplan.tcl,floorplan)
	@grep -h '^OUTLINE' $(TOP_BUILD)/floorplan.log

# BUMPS
# The 50 um bump map over the slices and the top, and the sign-off sources
$(TOP_BUILD)/bumps/bumps.csv: $(TOP_BUILD)/floorplan.odb scripts/bump_map.py
	$(PYTHON) scripts/bump_map.py --def $(TOP_BUILD)/floorplan.def $(addprefix --lef ,$(TOP_SLICE_LEFS)) \
	  --out $(TOP_BUILD)/bumps | tee $(TOP_BUILD)/bumps.log

# PLACEMENT
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/bumps/bumps.csv flow/top/place.tcl flow/top/reports.tcl flow/top/scan_swap.tcl flow/top/scan_stitch.tcl flow/common/scan_nets.tcl flow/common/scan_swap.tcl
	$(call run_top,flow/top/place.tcl,place)
	@grep -h -E '^(TIMING|CONGESTION|IR|AREA)' $(TOP_BUILD)/place.log

# PICTURES
# Drawn by OpenROAD from the placed DEF, then cut to a small palette.
$(RUNS_DIR)/wcse_top_place.png $(RUNS_DIR)/wcse_top_congestion.png: $(RUNS_DIR)/wcse_top_%.png: $(TOP_BUILD)/place.odb flow/top/image.tcl
	@mkdir -p $(@D)
	TOP_PLATFORM=$(PLATFORM_DIR) TOP_SLICE_LEFS="$(TOP_SLICE_LEFS)" TOP_IMAGE_DEF=$(TOP_BUILD)/place.def \
	TOP_IMAGE_KIND=$* TOP_IMAGE_PNG=$(TOP_BUILD)/$*_full.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/top/image.tcl > $(TOP_BUILD)/image_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image_$*.log; exit 1; }
	$(CONVERT) $(TOP_BUILD)/$*_full.png -resize 800x800 -colors 64 $@

.PHONY: floorplan-wcse_top bumps-wcse_top place-wcse_top
floorplan-wcse_top: $(TOP_BUILD)/floorplan.odb
bumps-wcse_top: $(TOP_BUILD)/bumps/bumps.csv
place-wcse_top: $(TOP_BUILD)/place.odb $(RUNS_DIR)/wcse_top_place.png $(RUNS_DIR)/wcse_top_congestion.png

.PRECIOUS: $(TOP_BUILD)/floorplan.inputs $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.odb

# CLOCK TREE, ROUTING AND FINISH
# Slow and fast corners from the tree on, with the slices' views of each.
TOP_SLICE_GDS ?= $(BUILD_DIR)/wcse_slice_w/final.gds $(BUILD_DIR)/wcse_slice_s/final.gds
TOP_SLICE_REPORTS := $(BUILD_DIR)/wcse_slice_w/reports/views_slow.rpt $(BUILD_DIR)/wcse_slice_s/reports/views_slow.rpt
TOP_CORNER_TCL := flow/top/corners.tcl flow/top/wire_rc.tcl

$(TOP_BUILD)/cts.inputs: FORCE $(TOP_BUILD)/place.odb
	$(call write_stamp,$(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_SLICE_VIEWS) $(TOP_SLICE_VIEWS:_slow.lib=_fast.lib) $(TOP_SLICE_REPORTS) $(TOP_CORNER_TCL) flow/top/cts.tcl,$(top_settings))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.inputs
	$(call run_top,flow/top/cts.tcl,4_cts)
	@grep -h -E '^SLICE CLOCK' $(TOP_BUILD)/4_cts.log

$(TOP_BUILD)/route.inputs: FORCE $(TOP_BUILD)/4_cts.odb
	$(call write_stamp,$(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_CORNER_TCL) flow/top/route.tcl,$(top_settings))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.inputs
	$(call run_top,flow/top/route.tcl,5_route)

# ECO on the routed database: hold buffers taken off paths that miss setup.
$(TOP_BUILD)/eco.inputs: FORCE $(TOP_BUILD)/5_route.odb
	$(call write_stamp,$(TOP_BUILD)/5_route.odb $(TOP_SDC) $(TOP_CORNER_TCL) flow/top/eco.tcl,$(top_settings))

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.inputs
	$(call run_top,flow/top/eco.tcl,5_eco)
	@grep -h -E '^ECO' $(TOP_BUILD)/5_eco.log

$(TOP_BUILD)/final.inputs: FORCE $(TOP_BUILD)/5_eco.odb
	$(call write_stamp,$(TOP_BUILD)/5_eco.odb $(TOP_SDC) $(TOP_CORNER_TCL) flow/top/finish.tcl,$(top_settings))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.inputs
	rm -f $(@D)/final.def $(@D)/final.v
	$(call run_top,flow/top/finish.tcl,6_final)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/common/gds.py $(TOP_SLICE_GDS)
	$(PYTHON_EXE) flow/common/gds.py --def $(@D)/final.def --top wcse_top --platform $(PLATFORM_DIR) \
	  $(addprefix --lef ,$(TOP_SLICE_LEFS)) $(addprefix --gds ,$(TOP_SLICE_GDS)) \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract, then one Liberty model a corner, each in a session of its own
# with that corner alone.
TOP_VIEW_CORNERS := slow fast typical
$(TOP_BUILD)/VIEWS_DONE: $(TOP_BUILD)/final.odb flow/top/views.tcl $(TOP_SDC)
	rm -f $@
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(top_env) TOP_VIEW_CORNER=$$corner $(LAYPNR) -exit flow/top/views.tcl > $(TOP_BUILD)/views_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/views_$$corner.log; exit 1; }; \
	done
	test -s $(@D)/wcse_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),&& test -s $(@D)/wcse_top_$(corner).lib) && touch $@

.PHONY: cts-wcse_top route-wcse_top eco-wcse_top final-wcse_top views-wcse_top
cts-wcse_top: $(TOP_BUILD)/4_cts.odb
route-wcse_top: $(TOP_BUILD)/5_route.odb
eco-wcse_top: $(TOP_BUILD)/5_eco.odb
final-wcse_top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
views-wcse_top: $(TOP_BUILD)/VIEWS_DONE

.PRECIOUS: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/final.odb

# FLAT TIMING
# The top with the slices' routed netlists and parasitics, one mode and corner
# a session: functional, isolated and shift at the slow and fast corners.
FLAT_MODES := func isolated shift
FLAT_CORNERS := slow fast
FLAT_DIR := $(BUILD_DIR)/flat
flat_sdc_func := constraints/wcse_top.func.sdc
flat_sdc_isolated := constraints/wcse_top.func.sdc constraints/wcse_top.isolated.sdc
flat_sdc_shift := constraints/wcse_top.shift.sdc
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  case $$mode in func) sdc="$(flat_sdc_func)";; isolated) sdc="$(flat_sdc_isolated)";; shift) sdc="$(flat_sdc_shift)";; esac; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner SDC_FILES="$$sdc" REPORT=$(FLAT_DIR)/$$run.rpt \
	  TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
	  SLICE_INSTANCES="u_slice0 u_slice1 u_slice2 u_slice3" \
	  SLICE_NETLISTS="$(BUILD_DIR)/wcse_slice_w/final.v $(BUILD_DIR)/wcse_slice_s/final.v" \
	  SLICE_SPEFS="$(BUILD_DIR)/wcse_slice_w/final.spef $(BUILD_DIR)/wcse_slice_w/final.spef $(BUILD_DIR)/wcse_slice_s/final.spef $(BUILD_DIR)/wcse_slice_s/final.spef" \
	  THREADS=$(THREADS) $(LAYPNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
	  grep -h -E '^(FLAT|CLOCK worst|PASS|FAIL|Error)' $(FLAT_DIR)/$$run.log; \
	done; exit $$status
