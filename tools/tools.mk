# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
CONVERT ?= convert
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
RUNS_DIR ?= runs
THREADS ?= 4
SYNTH_EFFORT ?= medium

export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# SOURCES
# Synthesis reads the package and the level's own file, and finds the other
# modules in rtl/ by name.
RTL_DIR := rtl
RTL_PACKAGE := $(RTL_DIR)/wcse_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))

# LEVELS
SLICE_LEVELS := wcse_slice_w wcse_slice_s
LEVELS := $(SLICE_LEVELS) wcse_top

TOP_wcse_slice_w := wcse_slice_w
TOP_wcse_slice_s := wcse_slice_s
TOP_wcse_top := wcse_top
BLACKBOXES_wcse_top := wcse_slice_w wcse_slice_s
RF_SIDE_wcse_slice_w := west
RF_SIDE_wcse_slice_s := south

SDC_NAME_wcse_slice_w := wcse_slice
SDC_NAME_wcse_slice_s := wcse_slice
SDC_NAME_wcse_top := wcse_top

# The constraints of each level, or a clock alone until they exist. Layout
# takes the flow constraints, in which scan_en is free, where they exist.
sdc_of = $(or $(wildcard constraints/$(SDC_NAME_$(1)).func.sdc),$(BUILD_DIR)/$(firstword $(subst /, ,$(1)))/interim.sdc)
layout_sdc_of = $(or $(wildcard constraints/$(SDC_NAME_$(1)).flow.sdc),$(call sdc_of,$(1)))

# Trial counts of the slice at each LANES value, in the slice's scratch folder
LANES_TRIALS := 8 16 32
define lanes_trial
TOP_wcse_slice_w/lanes$(1) := wcse_slice
SDC_NAME_wcse_slice_w/lanes$(1) := wcse_slice
PARAMETERS_wcse_slice_w/lanes$(1) := LANES=$(1)
endef
$(foreach lanes,$(LANES_TRIALS),$(eval $(call lanes_trial,$(lanes))))

# Content stamps: a stage runs again when the hash of its inputs changes,
# whatever the files' dates.
.PHONY: FORCE
FORCE:

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $@ changed"; fi
endef

# SYNTHESIS
# After a run, build/LEVEL/synth.sources lists the RTL files that it read
# (from gatesyn's run record), and the stamp hashes those alone. Before the
# first run, or where the record is cut short, every RTL file counts.
synth_sources = $(or $(wildcard $(shell cat $(BUILD_DIR)/$(1)/synth.sources 2>/dev/null)),$(RTL_FILES))
synth_files = tools/synth.tcl $(call synth_sources,$(1)) $(call sdc_of,$(1))
synth_settings = top=$(TOP_$(1)) blackboxes="$(BLACKBOXES_$(1))" parameters="$(PARAMETERS_$(1))" effort=$(SYNTH_EFFORT) gatesyn="$(shell $(GATESYN) --version 2>/dev/null)"

$(LEVELS:%=$(BUILD_DIR)/%/interim.sdc): $(BUILD_DIR)/%/interim.sdc:
	@mkdir -p $(@D)
	@printf 'create_clock -name clk -period 666.7 [get_ports clk]\nset_clock_uncertainty -setup 20 [all_clocks]\nset_timing_derate -early 0.95\nset_timing_derate -late 1.05\n' > $@
	@if [ "$*" = wcse_top ]; then printf 'create_clock -name reg_clk -period 5000 [get_ports reg_clk]\nset_clock_groups -asynchronous -group clk -group reg_clk\n' >> $@; fi

SYNTH_DIRS = $(LEVELS) $(LANES_TRIALS:%=wcse_slice_w/lanes%)

$(SYNTH_DIRS:%=$(BUILD_DIR)/%/synth.inputs): $(BUILD_DIR)/%/synth.inputs: FORCE
	$(call write_stamp,$(call synth_files,$*),$(call synth_settings,$*))

$(SYNTH_DIRS:%=$(BUILD_DIR)/%/synth.v): $(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/synth.inputs
	@mkdir -p $(@D)/reports
	rm -f $(@D)/synth.sources $(@D)/synth.run.json
	SYNTH_TOP=$(TOP_$*) SYNTH_OUT=$(@D) SYNTH_SDC=$(call sdc_of,$*) \
	SYNTH_RTL="$(RTL_PACKAGE) $(RTL_DIR)/$(TOP_$*).sv" SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_PARAMETERS="$(PARAMETERS_$*)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if [ $$(grep -o '"role": *"' $(@D)/synth.run.json | wc -l) -lt 64 ]; then \
	  grep -o '"role": *"rtl", *"path": *"[^"]*"' $(@D)/synth.run.json | sed 's/.*"path": *"//; s/"$$//' > $(@D)/synth.sources; fi
	@grep -h "\[FLOW-040\]" $(@D)/synth.log | tail -1

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_DIR)/%/synth.v

.PHONY: synth-lanes
synth-lanes: $(foreach lanes,$(LANES_TRIALS),$(BUILD_DIR)/wcse_slice_w/lanes$(lanes)/synth.v)
	@for lanes in $(LANES_TRIALS); do printf 'LANES=%-3s ' $$lanes; grep -h "\[FLOW-040\]" $(BUILD_DIR)/wcse_slice_w/lanes$$lanes/synth.log | tail -1; done

# LAYOUT
pnr_env = LEVEL=$(1) BUILD=$(BUILD_DIR)/$(1) RF_SIDE=$(RF_SIDE_$(1)) SDC_FILE=$(call layout_sdc_of,$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
run_laypnr = $(call pnr_env,$(1)) $(LAYPNR) -exit $(2) > $(BUILD_DIR)/$(1)/$(3).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/$(3).log; exit 1; }

COMMON_TCL := flow/common/settings.tcl flow/common/timing.tcl
FLOORPLAN_TCL := $(COMMON_TCL) flow/common/scan_swap.tcl flow/common/reports.tcl \
  $(addprefix flow/slice/,floorplan.tcl macros.tcl taps.tcl pdn.tcl pins.tcl)
PLACE_SKIP_IO_TCL := $(COMMON_TCL) flow/common/scan_nets.tcl flow/common/scan_stitch.tcl flow/slice/place_skip_io.tcl
PLACE_TCL := $(COMMON_TCL) flow/common/reports.tcl flow/slice/pins.tcl flow/slice/place.tcl
pnr_settings = level=$(1) rf_side=$(RF_SIDE_$(1)) laypnr="$(shell $(LAYPNR) --version 2>/dev/null)"

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/floorplan.inputs): $(BUILD_DIR)/%/floorplan.inputs: FORCE $(BUILD_DIR)/%/synth.v
	$(call write_stamp,$(BUILD_DIR)/$*/synth.v $(call layout_sdc_of,$*) $(FLOORPLAN_TCL),$(call pnr_settings,$*))

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/2_floorplan.odb): $(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/floorplan.inputs
	@mkdir -p $(@D)/reports
	$(call run_laypnr,$*,flow/slice/floorplan.tcl,2_floorplan)

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/place_skip_io.inputs): $(BUILD_DIR)/%/place_skip_io.inputs: FORCE $(BUILD_DIR)/%/2_floorplan.odb
	$(call write_stamp,$(BUILD_DIR)/$*/2_floorplan.odb $(call layout_sdc_of,$*) $(PLACE_SKIP_IO_TCL),$(call pnr_settings,$*))

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/3_1_place_gp_skip_io.odb): $(BUILD_DIR)/%/3_1_place_gp_skip_io.odb: $(BUILD_DIR)/%/place_skip_io.inputs
	$(call run_laypnr,$*,flow/slice/place_skip_io.tcl,3_1_place_gp_skip_io)

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/place.inputs): $(BUILD_DIR)/%/place.inputs: FORCE $(BUILD_DIR)/%/3_1_place_gp_skip_io.odb
	$(call write_stamp,$(BUILD_DIR)/$*/3_1_place_gp_skip_io.odb $(call layout_sdc_of,$*) $(PLACE_TCL),$(call pnr_settings,$*))

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/3_place.odb): $(BUILD_DIR)/%/3_place.odb: $(BUILD_DIR)/%/place.inputs
	$(call run_laypnr,$*,flow/slice/place.tcl,3_place)

# The placed slice timed again in functional mode, where scan_en is held at 0
$(SLICE_LEVELS:%=$(BUILD_DIR)/%/reports/3_place_func.rpt): $(BUILD_DIR)/%/reports/3_place_func.rpt: \
  $(BUILD_DIR)/%/3_place.odb flow/common/report_func.tcl flow/common/reports.tcl
	$(call pnr_env,$*) SDC_FILE=$(call sdc_of,$*) $(LAYPNR) -exit flow/common/report_func.tcl \
	  > $(BUILD_DIR)/$*/3_place_func.log 2>&1 || { tail -30 $(BUILD_DIR)/$*/3_place_func.log; exit 1; }

# Abstract for the top's floorplan, then the marker that it waits for
$(SLICE_LEVELS:%=$(BUILD_DIR)/%/ABSTRACT_DONE): $(BUILD_DIR)/%/ABSTRACT_DONE: $(BUILD_DIR)/%/3_place.odb flow/slice/abstract.tcl flow/common/settings.tcl
	rm -f $@
	$(call run_laypnr,$*,flow/slice/abstract.tcl,abstract)
	test -s $(BUILD_DIR)/$*/$*.lef && touch $@

$(SLICE_LEVELS:%=$(RUNS_DIR)/%_place.png): $(RUNS_DIR)/%_place.png: $(BUILD_DIR)/%/3_place.odb flow/common/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* BUILD=$(BUILD_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(BUILD_DIR)/$*/place_full.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl > $(BUILD_DIR)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/image.log; exit 1; }
	$(CONVERT) $(BUILD_DIR)/$*/place_full.png -resize 640x640 -colors 64 $@

.PHONY: $(addprefix place-,$(SLICE_LEVELS)) $(addprefix floorplan-,$(SLICE_LEVELS))
$(addprefix floorplan-,$(SLICE_LEVELS)): floorplan-%: $(BUILD_DIR)/%/2_floorplan.odb
$(addprefix place-,$(SLICE_LEVELS)): place-%: $(BUILD_DIR)/%/3_place.odb $(BUILD_DIR)/%/reports/3_place_func.rpt \
  $(BUILD_DIR)/%/ABSTRACT_DONE $(RUNS_DIR)/%_place.png

# CLOCK TREE, ROUTING AND FINISH
# Both corners are loaded from the tree on: setup is repaired at the slow one,
# hold at both.
SIGNOFF ?= signoff
PYTHON_EXE ?= python3
ROUTE_CORNERS := slow fast
CTS_TCL := $(COMMON_TCL) flow/common/reports.tcl flow/slice/cts.tcl
ROUTE_TCL := $(COMMON_TCL) flow/common/reports.tcl flow/slice/route.tcl
FINAL_TCL := $(COMMON_TCL) flow/slice/finish.tcl
VIEWS_TCL := $(COMMON_TCL) flow/slice/views.tcl
run_stage = $(call pnr_env,$(1)) CORNERS="$(2)" $(LAYPNR) -exit $(3) > $(BUILD_DIR)/$(1)/$(4).log 2>&1 \
  || { tail -30 $(BUILD_DIR)/$(1)/$(4).log; exit 1; }

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/cts.inputs): $(BUILD_DIR)/%/cts.inputs: FORCE $(BUILD_DIR)/%/3_place.odb
	$(call write_stamp,$(BUILD_DIR)/$*/3_place.odb $(call layout_sdc_of,$*) $(CTS_TCL),$(call pnr_settings,$*) corners="$(ROUTE_CORNERS)")

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/4_cts.odb): $(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/cts.inputs
	$(call run_stage,$*,$(ROUTE_CORNERS),flow/slice/cts.tcl,4_cts)

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/route.inputs): $(BUILD_DIR)/%/route.inputs: FORCE $(BUILD_DIR)/%/4_cts.odb
	$(call write_stamp,$(BUILD_DIR)/$*/4_cts.odb $(call layout_sdc_of,$*) $(ROUTE_TCL),$(call pnr_settings,$*) corners="$(ROUTE_CORNERS)")

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/5_route.odb): $(BUILD_DIR)/%/5_route.odb: $(BUILD_DIR)/%/route.inputs
	$(call run_stage,$*,$(ROUTE_CORNERS),flow/slice/route.tcl,5_route)

# Fill, checks, the final database, DEF and netlist, then the GDS
$(SLICE_LEVELS:%=$(BUILD_DIR)/%/final.inputs): $(BUILD_DIR)/%/final.inputs: FORCE $(BUILD_DIR)/%/5_route.odb
	$(call write_stamp,$(BUILD_DIR)/$*/5_route.odb $(call layout_sdc_of,$*) $(FINAL_TCL),$(call pnr_settings,$*) corners="$(ROUTE_CORNERS)")

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/final.odb): $(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/final.inputs
	rm -f $(@D)/final.def $(@D)/final.v
	$(call run_stage,$*,$(ROUTE_CORNERS),flow/slice/finish.tcl,6_final)

$(SLICE_LEVELS:%=$(BUILD_DIR)/%/final.gds): $(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.odb flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(@D)/final.def --top $* --platform $(PLATFORM_DIR) \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Views for the top: the abstract, then one Liberty model a corner, each in a
# session of its own with that corner alone. The abstract of the placed block
# is written first, so that the routed one replaces it.
VIEW_CORNERS := slow fast typical
$(SLICE_LEVELS:%=$(BUILD_DIR)/%/VIEWS_DONE): $(BUILD_DIR)/%/VIEWS_DONE: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/ABSTRACT_DONE $(VIEWS_TCL)
	rm -f $@
	for corner in $(VIEW_CORNERS); do \
	  $(call pnr_env,$*) CORNERS=$$corner $(LAYPNR) -exit flow/slice/views.tcl > $(BUILD_DIR)/$*/views_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/$*/views_$$corner.log; exit 1; }; \
	done
	test -s $(@D)/$*.lef $(foreach corner,$(VIEW_CORNERS),&& test -s $(@D)/$*_$(corner).lib) && touch $@

$(SLICE_LEVELS:%=$(RUNS_DIR)/%_final.png): $(RUNS_DIR)/%_final.png: $(BUILD_DIR)/%/final.odb flow/common/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* BUILD=$(BUILD_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BUILD_DIR)/$*/final.def \
	IMAGE=$(BUILD_DIR)/$*/final_full.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl > $(BUILD_DIR)/$*/image_final.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/image_final.log; exit 1; }
	$(CONVERT) $(BUILD_DIR)/$*/final_full.png -resize 640x640 -colors 64 $@

# Sign-off timing and limits of the routed block, one run at a time
$(SLICE_LEVELS:%=$(BUILD_DIR)/signoff/%.slack/report.json): $(BUILD_DIR)/signoff/%.slack/report.json: \
  $(BUILD_DIR)/%/final.gds signoff/%.toml
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only slack,electrical,clocks --out $(BUILD_DIR)/signoff/$*.slack

.PHONY: $(foreach stage,cts route final views slack,$(addprefix $(stage)-,$(SLICE_LEVELS)))
$(addprefix cts-,$(SLICE_LEVELS)): cts-%: $(BUILD_DIR)/%/4_cts.odb
$(addprefix route-,$(SLICE_LEVELS)): route-%: $(BUILD_DIR)/%/5_route.odb
$(addprefix final-,$(SLICE_LEVELS)): final-%: $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/final.gds $(RUNS_DIR)/%_final.png
$(addprefix views-,$(SLICE_LEVELS)): views-%: $(BUILD_DIR)/%/VIEWS_DONE
$(addprefix slack-,$(SLICE_LEVELS)): slack-%: $(BUILD_DIR)/signoff/%.slack/report.json

# The interim constraints, where a level has no constraints of its own yet
$(foreach level,$(SYNTH_DIRS),$(eval $(BUILD_DIR)/$(level)/synth.inputs: $(call sdc_of,$(level))))

-include tools/top.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/eqcheck.mk
