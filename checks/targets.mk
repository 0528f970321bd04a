# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each has a -bad twin
# that runs it on a broken input from tests/cases/ and passes only when the
# check fails there with status 1 and the expected message.
PYTHON ?= python3
OPENROAD ?= openroad
BUILD_DIR ?= build
CHECK_DIR ?= $(BUILD_DIR)/h_chk
CHECK_THREADS ?= 4
CASES := tests/cases
# The scripts import their neighbours, and no bytecode may land in scripts/.
CHECK_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

CLAMP_NETLIST ?= $(BUILD_DIR)/wcse_top/final.v
SLVT_NETLISTS ?= wcse_slice_w $(BUILD_DIR)/wcse_slice_w/final.v \
  wcse_slice_s $(BUILD_DIR)/wcse_slice_s/final.v \
  wcse_top $(BUILD_DIR)/wcse_top/final.v
SLICE_DEF_STAGE ?= place
# The channels are set at the floorplan, so the newer of the two top DEFs serves.
TOP_DEF ?= $(firstword $(shell ls -t $(BUILD_DIR)/wcse_top/place.def $(BUILD_DIR)/wcse_top/floorplan.def 2>/dev/null) $(BUILD_DIR)/wcse_top/floorplan.def)
SLICE_LEFS ?= $(BUILD_DIR)/wcse_slice_w/wcse_slice_w.lef $(BUILD_DIR)/wcse_slice_s/wcse_slice_s.lef
BUMPS_CSV ?= $(BUILD_DIR)/wcse_top/bumps/bumps.csv
# A slice's peak power: its cells' 25.4 mW in the sign-off power check of
# wcse_slice_s over the workload's peak phase (at TT, the staging SRAMs' own
# Liberty power left out), and its eight staging SRAMs at the specification's
# 3 mW each.
SLICE_PEAK_MW ?= 49.4

# $(call expect_failure,command,log,message)
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@set +e; $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -ne 1 ] || ! grep -q "$(3)" $(2); then \
	  echo "$@: expected status 1 and '$(3)', got status $$status"; exit 1; \
	fi; \
	echo "$@: the check failed on the bad input, as it must"
endef

# $(call against_pending,key,status): a check that fails passes on to the next
# only while signoff/pending lists its key, and a listed key whose check passes
# fails, as sign-off treats its own rows.
define against_pending
	if [ $(2) -ne 0 ]; then \
	  if grep -q '^$(1) ' signoff/pending; then echo "OPEN $(1): listed in signoff/pending"; exit 0; fi; exit $(2); \
	elif grep -q '^$(1) ' signoff/pending; then \
	  echo "FAIL $(1): listed in signoff/pending, but the check passes"; exit 1; \
	fi
endef

.PHONY: project-checks project-checks-bad
.PHONY: clamp-report clamp-report-bad upf-check upf-check-bad slvt-share slvt-share-bad
.PHONY: floorplan-targets floorplan-targets-bad bump-current bump-current-bad

project-checks: clamp-report upf-check slvt-share floorplan-targets bump-current bump-sources
project-checks-bad: clamp-report-bad upf-check-bad slvt-share-bad floorplan-targets-bad bump-current-bad bump-sources-bad

# CLAMPS
clamp-report:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/clamp_report.py $(CLAMP_NETLIST) > $(CHECK_DIR)/clamp_report.txt; \
	  status=$$?; cat $(CHECK_DIR)/clamp_report.txt; $(call against_pending,clamp_report,$$status)

clamp-report-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/clamp_report.py $(CASES)/clamp_missing/wcse_top.v --rtl $(CASES)/clamp_missing,$(CHECK_DIR)/clamp_report_bad.txt,u_slice0/rf_rd_addr\[0\]: reaches output port rf0_rd_addr\[0\] without a clamp)

# POWER INTENT
upf-check:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/check_upf.py upf/wcse_top.upf --netlist $(CLAMP_NETLIST) > $(CHECK_DIR)/upf_check.txt; \
	  status=$$?; cat $(CHECK_DIR)/upf_check.txt; $(call against_pending,upf_check,$$status)

upf-check-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_upf.py $(CASES)/upf_enable_misnamed.upf,$(CHECK_DIR)/upf_check_bad.txt,enable clamp_enable\[9\] is no net of the RTL)

# THRESHOLD VOLTAGES
slvt-share:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/slvt_share.py $(SLVT_NETLISTS) > $(CHECK_DIR)/slvt_share.txt; \
	  status=$$?; cat $(CHECK_DIR)/slvt_share.txt; $(call against_pending,slvt_share,$$status)

slvt-share-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/slvt_share.py wcse_slice_w $(CASES)/slvt_over_limit.v,$(CHECK_DIR)/slvt_share_bad.txt,FAIL wcse_slice_w: SLVT share 60.0%)

# FLOORPLAN
floorplan-targets:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/floorplan_targets.py \
	  --slice wcse_slice_w $(BUILD_DIR)/wcse_slice_w/$(SLICE_DEF_STAGE).def \
	  --slice wcse_slice_s $(BUILD_DIR)/wcse_slice_s/$(SLICE_DEF_STAGE).def \
	  --top $(TOP_DEF) $(addprefix --slice-lef ,$(SLICE_LEFS)) > $(CHECK_DIR)/floorplan_targets.txt; \
	  status=$$?; cat $(CHECK_DIR)/floorplan_targets.txt; $(call against_pending,floorplan_targets,$$status)

floorplan-targets-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/floorplan_targets.py --slice wcse_slice_w $(CASES)/floorplan_bad/wcse_slice_w.def --top $(CASES)/floorplan_bad/wcse_top.def --slice-lef $(CASES)/floorplan_bad/slices.lef,$(CHECK_DIR)/floorplan_targets_bad.txt,FAIL channel u_slice2 to u_slice3: 12.000 um)

# BUMPS
bump-current:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/bump_current.py $(BUMPS_CSV) --power-mw $(SLICE_PEAK_MW) > $(CHECK_DIR)/bump_current.txt; \
	  status=$$?; cat $(CHECK_DIR)/bump_current.txt; $(call against_pending,bump_current,$$status)

bump-current-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/bump_current.py $(CASES)/bumps_too_few.csv,$(CHECK_DIR)/bump_current_bad.txt,FAIL bump current: worst 11.90 mA)

# The IR sources in the top's sign-off configuration are a copy of the bump map's.
BUMP_SOURCES ?= $(BUILD_DIR)/wcse_top/bumps/power_sources.toml
bump-sources:
	@mkdir -p $(CHECK_DIR)
	scripts/same_sources.sh $(BUMP_SOURCES) signoff/wcse_top.toml > $(CHECK_DIR)/bump_sources.txt; \
	  status=$$?; cat $(CHECK_DIR)/bump_sources.txt; $(call against_pending,bump_sources,$$status)

bump-sources-bad:
	$(call expect_failure,scripts/same_sources.sh $(CASES)/power_sources_moved.toml signoff/wcse_top.toml,$(CHECK_DIR)/bump_sources_bad.txt,FAIL bump sources: sources.VDD_SW differs)
