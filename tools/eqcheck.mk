# EQUIVALENCE
# eqcheck proves the last netlist of each level equal to the RTL. Included by
# tools/tools.mk, whose variables it uses.

EQCHECK ?= eqcheck
EQCHECK_DIR ?= $(BUILD_DIR)/eqcheck
EQCHECK_WALL ?= 600
EQCHECK_THREADS ?= $(THREADS)
PYTHON ?= python3

EQCHECK_NETLIST_wcse_slice_w ?= $(BUILD_DIR)/wcse_slice_w/final.v
EQCHECK_NETLIST_wcse_slice_s ?= $(BUILD_DIR)/wcse_slice_s/final.v
EQCHECK_NETLIST_wcse_top ?= $(BUILD_DIR)/wcse_top/final.v

EQCHECK_CLOCKS_wcse_slice_w := clk
EQCHECK_CLOCKS_wcse_slice_s := clk
EQCHECK_CLOCKS_wcse_top := clk reg_clk
EQCHECK_CONSTANTS_wcse_slice_w := scan_en: 0
EQCHECK_CONSTANTS_wcse_slice_s := scan_en: 0
EQCHECK_CONSTANTS_wcse_top := scan_en: 0, scan_mode: 0

# The RTL ties the scan outputs to 0 and the layout stitches the chains to
# them, so these ports are left out of both designs.
EQCHECK_DROPPED_PORTS := scan_out

# Fill and tap cells have no Liberty view and no pins.
EQCHECK_IGNORED_CELLS := FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R

# The bad netlist: the routed west slice with one gate changed
EQCHECK_BAD_LEVEL := wcse_slice_w
EQCHECK_BAD_SED := tests/cases/eqcheck_one_gate.sed

comma := ,
yaml_list = [$(subst $() $(),$(comma) ,$(foreach item,$(1),'$(item)'))]

# Every Vt of every cell family, since the layout also places SLVT flops
# that synthesis does not use. The SRAM views are in ns and go last.
EQCHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQCHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQCHECK_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(EQCHECK_LIB_DIR)/fakeram7_64x256.lib $(EQCHECK_LIB_DIR)/fakeram7_256x34.lib

# $(call eqcheck_inputs,level,folder)
# The level's synthesis again with its stages, then the reference from the RTL
define eqcheck_inputs
	rm -rf $(2) && mkdir -p $(2)/in/synth/reports
	SYNTH_TOP=$(TOP_$(1)) SYNTH_OUT=$(2)/in/synth SYNTH_SDC=$(call sdc_of,$(1)) \
	SYNTH_RTL="$(RTL_PACKAGE) $(RTL_DIR)/$(TOP_$(1)).sv" SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_PARAMETERS="$(PARAMETERS_$(1))" SYNTH_THREADS=$(EQCHECK_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(2)/in/stages \
	$(GATESYN) tools/eqcheck_stages.tcl > $(2)/in/synth/synth.log 2>&1 || { tail -20 $(2)/in/synth/synth.log; exit 1; }
	$(GATESYN) ref --top $(TOP_$(1)) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQCHECK_DROPPED_PORTS)) --threads $(EQCHECK_THREADS) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_FILES) > $(2)/in/ref.log 2>&1 \
	  || { tail -20 $(2)/in/ref.log; exit 1; }
endef

# $(call eqcheck_job,level,folder)
# An x, an undriven net or a case left open in the RTL lets the netlist take
# any value there, so the job takes x as a don't-care only where the
# reference's findings name one.
define eqcheck_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP_$(1))'"; \
	  echo "verilog_design2_top: '$(TOP_$(1))'"; \
	  echo "liberty_files: $(call yaml_list,$(EQCHECK_LIBERTY))"; \
	  echo "mode: replace"; \
	  if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQCHECK_CLOCKS_$(1)))"; \
	  if [ $(words $(EQCHECK_CLOCKS_$(1))) -gt 1 ]; then echo "control_rule: off"; fi; \
	  echo "constants: {$(EQCHECK_CONSTANTS_$(1))}"; \
	  echo "ignored_cells: $(call yaml_list,$(EQCHECK_IGNORED_CELLS))"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(2)/job.yaml
endef

# $(call eqcheck_run,folder)
# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder. Its status is left in the folder for the caller.
define eqcheck_run
	@cd $$(readlink -f $(1)) && rm -f report.json eqcheck.log status && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > status; \
	echo "$(1): eqcheck exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -h -m 1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //' | cut -c 1-240
endef

.PHONY: equivalence eqcheck $(addprefix eqcheck-,$(LEVELS)) eqcheck-bad

# The tool-neutral name that the project's Makefile calls
equivalence: eqcheck

eqcheck: $(addprefix eqcheck-,$(LEVELS))

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget, and
# the others a refused input or job.
$(addprefix eqcheck-,$(LEVELS)): eqcheck-%:
	test -s $(EQCHECK_NETLIST_$*)
	$(call eqcheck_inputs,$*,$(EQCHECK_DIR)/$*)
	$(PYTHON) scripts/drop_ports.py $(EQCHECK_NETLIST_$*) --top $(TOP_$*) \
	  $(addprefix --port ,$(EQCHECK_DROPPED_PORTS)) -o $(EQCHECK_DIR)/$*/in/net.v
	$(call eqcheck_job,$*,$(EQCHECK_DIR)/$*)
	$(call eqcheck_run,$(EQCHECK_DIR)/$*)
	@test "$$(cat $(EQCHECK_DIR)/$*/status)" = 0 || { tail -20 $(EQCHECK_DIR)/$*/eqcheck.out; echo "eqcheck-$*: FAIL"; exit 1; }
	@echo "eqcheck-$*: PASS"

# Passes only when eqcheck finds the changed gate (exit 1, not equivalent).
eqcheck-bad:
	test -s $(EQCHECK_NETLIST_$(EQCHECK_BAD_LEVEL))
	$(call eqcheck_inputs,$(EQCHECK_BAD_LEVEL),$(EQCHECK_DIR)/bad)
	$(PYTHON) scripts/drop_ports.py $(EQCHECK_NETLIST_$(EQCHECK_BAD_LEVEL)) --top $(TOP_$(EQCHECK_BAD_LEVEL)) \
	  $(addprefix --port ,$(EQCHECK_DROPPED_PORTS)) -o $(EQCHECK_DIR)/bad/in/good.v
	sed -f $(EQCHECK_BAD_SED) $(EQCHECK_DIR)/bad/in/good.v > $(EQCHECK_DIR)/bad/in/net.v
	@! cmp -s $(EQCHECK_DIR)/bad/in/good.v $(EQCHECK_DIR)/bad/in/net.v || { echo "eqcheck-bad: the sed script changed nothing"; exit 1; }
	@diff $(EQCHECK_DIR)/bad/in/good.v $(EQCHECK_DIR)/bad/in/net.v || true; rm -f $(EQCHECK_DIR)/bad/in/good.v
	$(call eqcheck_job,$(EQCHECK_BAD_LEVEL),$(EQCHECK_DIR)/bad)
	$(call eqcheck_run,$(EQCHECK_DIR)/bad)
	@test "$$(cat $(EQCHECK_DIR)/bad/status)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQCHECK_DIR)/bad/eqcheck.out \
	  || { echo "eqcheck-bad: the check did not fail on its bad input"; exit 1; }
	@echo "eqcheck-bad: failed on the changed gate, as it must"
