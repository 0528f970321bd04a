LEVELS := wcse_slice_w wcse_slice_s wcse_top
SLICES := wcse_slice_w wcse_slice_s
SIGNOFF ?= signoff
PYTHON ?= python3
CI_THREADS ?= 4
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
# Function at every level, synthesis of every level at full size, and the
# constraints of every level held to the limits on its synthesized netlist.
# The layout stages run outside CI until they pass on a clean build (see the
# README).
CI_FUNCTION ?= lock,design,bench

.PHONY: ci-function ci-synth ci-early
ci: lock ci-function ci-synth ci-early

ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out build/signoff/$$level.function || exit 1; \
	done

ci-synth:
	$(MAKE) -j3 THREADS=$(CI_THREADS) $(LEVELS:%=$(BUILD_DIR)/%/synth.v)

ci-early: ci-synth
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD_DIR)/$$level/synth.v -j $(CI_THREADS) || exit 1; \
	done

# LAYOUT CHECKS (outside CI for now)
.PHONY: floorplan-check slack-check
floorplan-check:
	@for level in $(LEVELS); do \
	  LEVEL=$$level SRAM_HALO_UM=$(SRAM_HALO_UM) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl || exit 1; \
	done

slack-check:
	$(PYTHON) scripts/check_slack.py \
	  wcse_slice_w $(BUILD_DIR)/wcse_slice_w/reports/6_final.rpt \
	  wcse_slice_s $(BUILD_DIR)/wcse_slice_s/reports/6_final.rpt \
	  wcse_top $(BUILD_DIR)/wcse_top/reports/wns.rpt

clean:
	rm -rf build/*
