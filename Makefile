LEVELS := wcse_slice_w wcse_slice_s wcse_top
SLICES := wcse_slice_w wcse_slice_s
SIGNOFF ?= signoff
PYTHON ?= python3
CI_THREADS ?= 4
CI_FLOW_THREADS ?= 8
SRAM_HALO_UM ?= 1.08

.PHONY: all ci lock bench early model clean
all: ci

include tools/tools.mk
include checks/targets.mk

# CHECKS BEFORE LAYOUT
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/wcse_top.toml --only lock,design,bench --out build/signoff/wcse_top.bench

# Outside CI: the protocol models need the model checker from the distribution.
model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

# CI
# Function, coverage and mutants at every level, the flow at full size through
# detailed routing and the finish at every level, the early sign-off checks on
# each placed layout, the floorplan, slack and final checks, equivalence of
# each level's last netlist, and the project's own checks.
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci-function ci-flow ci-early ci-layout-checks ci-project-checks
# Function and the flow run side by side; the checks of the layouts follow.
ci: lock
	$(MAKE) -j3 ci-function ci-flow
	$(MAKE) ci-early ci-layout-checks ci-project-checks

ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out build/signoff/$$level.function || exit 1; \
	done

# The slices go first: the top's floorplan and clock tree read their views.
ci-flow:
	$(MAKE) -j2 THREADS=$(CI_THREADS) $(foreach level,$(SLICES),final-$(level) views-$(level))
	$(MAKE) THREADS=$(CI_FLOW_THREADS) place-wcse_top final-wcse_top views-wcse_top

ci-early:
	@for level in $(SLICES); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD_DIR)/$$level/place.def -j $(CI_THREADS) || exit 1; \
	done
	$(SIGNOFF) run signoff/wcse_top.toml --early $(BUILD_DIR)/wcse_top/place.def -j $(CI_THREADS)

ci-layout-checks:
	$(MAKE) floorplan-check slack-check hold-check final-check layout-checks-bad
	$(MAKE) THREADS=$(CI_THREADS) equivalence

ci-project-checks:
	$(MAKE) project-checks project-checks-bad
	$(MAKE) reset-x reset-x-bad power-off power-off-bad power-off-state-bad power-off-netlist power-off-netlist-bad
	$(MAKE) scan-shift scan-shift-bad

# LAYOUT CHECKS
.PHONY: floorplan-check slack-check hold-check final-check layout-checks-bad
floorplan-check:
	@for level in $(LEVELS); do \
	  LEVEL=$$level SRAM_HALO_UM=$(SRAM_HALO_UM) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl || exit 1; \
	done

slack-check:
	$(PYTHON) scripts/check_slack.py \
	  wcse_slice_w $(BUILD_DIR)/wcse_slice_w/reports/6_final.rpt \
	  wcse_slice_s $(BUILD_DIR)/wcse_slice_s/reports/6_final.rpt \
	  wcse_top $(BUILD_DIR)/wcse_top/reports/wns.rpt

# Hold at both corners of each level's final report; a miss must be listed.
hold-check:
	$(PYTHON) scripts/check_hold.py \
	  wcse_slice_w $(BUILD_DIR)/wcse_slice_w/reports/6_final.corners.rpt \
	  wcse_slice_s $(BUILD_DIR)/wcse_slice_s/reports/6_final.corners.rpt \
	  wcse_top $(BUILD_DIR)/wcse_top/reports/6_final.corners.rpt

final-check:
	$(PYTHON) scripts/check_final.py \
	  wcse_slice_w $(BUILD_DIR)/wcse_slice_w/reports/6_final.checks.rpt \
	  wcse_slice_s $(BUILD_DIR)/wcse_slice_s/reports/6_final.checks.rpt \
	  wcse_top $(BUILD_DIR)/wcse_top/reports/6_final.checks.rpt


# Each layout check fails on a bad input: an unlisted negative slack, an
# unlisted hold miss and an unlisted router violation. Every level has its flow
# slack listed, so the negative slacks are read for a level name that
# signoff/pending cannot hold.
layout-checks-bad:
	@if $(PYTHON) scripts/check_slack.py unlisted_level tests/cases/slack_negative.rpt; then \
	  echo "slack check passed a negative slack"; exit 1; fi
	@if $(PYTHON) scripts/check_hold.py unlisted_level tests/cases/corners_hold_miss.rpt; then \
	  echo "hold check passed a hold miss"; exit 1; fi
	@if $(PYTHON) scripts/check_final.py wcse_slice_w tests/cases/final_checks_router_drc.rpt; then \
	  echo "final check passed a router violation"; exit 1; fi
	@echo "layout-checks-bad: the three checks failed on their bad inputs, as they must"

# SIGN-OFF
# Outside CI: every level rebuilt to GDS, one whole sign-off run at a time (the
# slices first, since the top's levels check reads their runs), then the
# project's own scripts. It goes on past a failure and fails at the end.
SIGNOFF_JOBS ?= 6
.PHONY: signoff
signoff:
	$(MAKE) ci-flow
	@status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; done; \
	$(MAKE) -k floorplan-check slack-check hold-check final-check project-checks reset-x power-off power-off-netlist \
	  scan-shift flat-timing || status=1; \
	$(MAKE) THREADS=$(CI_THREADS) equivalence || status=1; \
	exit $$status

clean:
	rm -rf build/*
