# Scan shift simulation of the top's netlist with the slices' netlists.
# Runs alone (make -f tools/scan.mk scan-shift) or included from tools/tools.mk.

POPPY ?= poppy
PYTHON ?= python3
BUILD_DIR ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# INPUTS
# The final netlists of every level. The layouts may be re-made while this
# runs, so every input is copied first.
SCAN_BUILD ?= $(BUILD_DIR)/h_scan
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/wcse_top/final.v
SCAN_SLICE_W_NETLIST ?= $(BUILD_DIR)/wcse_slice_w/final.v
SCAN_SLICE_S_NETLIST ?= $(BUILD_DIR)/wcse_slice_s/final.v
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SRAM_MODELS := models/fakeram7_64x256.sv models/fakeram7_256x34.sv
SCAN_BAD_CASE ?= tests/cases/scan_chain_crossed.sed

$(SCAN_BUILD)/wcse_top.v: $(SCAN_TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(SCAN_BUILD)/wcse_slice_w.v: $(SCAN_SLICE_W_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(SCAN_BUILD)/wcse_slice_s.v: $(SCAN_SLICE_S_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# CELL MODELS
# The kit has models of the R cells only. The L and SL cells behave the same,
# so their models are renamed copies; the shared primitives are guarded by
# ifdef in each file.
SCAN_MODEL_FILES := $(notdir $(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_*.v)) empty.v
SCAN_CELL_FILES := $(foreach vt,R L SL,$(SCAN_MODEL_FILES:%.v=$(SCAN_BUILD)/cells/%_$(vt).v))

$(SCAN_BUILD)/cells/%_R.v $(SCAN_BUILD)/cells/%_L.v $(SCAN_BUILD)/cells/%_SL.v: $(SCAN_KIT_MODELS)/%.v
	@mkdir -p $(@D)
	cp $< $(SCAN_BUILD)/cells/$*_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $(SCAN_BUILD)/cells/$*_L.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(SCAN_BUILD)/cells/$*_SL.v

# CHAIN TABLE
# Traced from the netlists: length, inversion, clock and supply of each chain.
# It stops on an open or forked chain, a chain with two clocks or supplies,
# and a chain that ends on a synchronizer's first stage.
SCAN_NETLISTS := $(SCAN_BUILD)/wcse_top.v $(SCAN_BUILD)/wcse_slice_w.v $(SCAN_BUILD)/wcse_slice_s.v

$(SCAN_BUILD)/scan_chains.svh: $(SCAN_NETLISTS) $(SCAN_CELL_FILES) $(SCAN_SRAM_MODELS) tests/scan/scan_chains.py
	$(PYTHON) tests/scan/scan_chains.py --top wcse_top $(addprefix --netlist ,$(SCAN_NETLISTS)) \
	  $(addprefix --model ,$(filter $(SCAN_BUILD)/cells/%_R.v,$(SCAN_CELL_FILES)) $(SCAN_SRAM_MODELS)) \
	  --domain wcse_slice_w=VDD_SW --domain wcse_slice_s=VDD_SW --top-domain VDD \
	  --header $@.new --report $(SCAN_BUILD)/scan_chains.tsv
	mv $@.new $@

# SIMULATION
# Four states from unknown, without timing: every register starts at X.
scan_files = $(addprefix -v ,$(SCAN_CELL_FILES)) $(SCAN_SRAM_MODELS) $(1) tests/scan/wcse_scan_tb.sv
run_scan = $(POPPY) sim $(call scan_files,$(1)) +incdir+$(SCAN_BUILD) --top wcse_scan_tb \
  -nospecify --timescale 1ns/1ps --threads $(THREADS) > $(2) 2>&1

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_BUILD)/scan_chains.svh $(SCAN_CELL_FILES)
	@start=$$(date +%s); \
	$(call run_scan,$(SCAN_NETLISTS),$(SCAN_BUILD)/scan_shift.log); status=$$?; \
	grep -h '^scan' $(SCAN_BUILD)/scan_shift.log; grep -h -A1 'ERROR\|FATAL' $(SCAN_BUILD)/scan_shift.log | head -20; \
	echo "scan shift: simulation took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^scan shift: PASS' $(SCAN_BUILD)/scan_shift.log

# The same run on a netlist copy with one chain broken by the bad case, against
# the good netlist's chain table. The target passes only when that run fails.
scan-shift-bad: $(SCAN_BUILD)/scan_chains.svh $(SCAN_CELL_FILES) $(SCAN_BAD_CASE)
	@mkdir -p $(SCAN_BUILD)/bad
	sed -f $(SCAN_BAD_CASE) $(SCAN_BUILD)/wcse_top.v > $(SCAN_BUILD)/bad/wcse_top.v
	@if cmp -s $(SCAN_BUILD)/wcse_top.v $(SCAN_BUILD)/bad/wcse_top.v; then echo "scan shift: $(SCAN_BAD_CASE) changed nothing"; exit 1; fi
	@$(call run_scan,$(SCAN_BUILD)/bad/wcse_top.v $(SCAN_BUILD)/wcse_slice_w.v $(SCAN_BUILD)/wcse_slice_s.v,$(SCAN_BUILD)/bad/scan_shift.log); status=$$?; \
	grep -h '^scan' $(SCAN_BUILD)/bad/scan_shift.log; grep -h 'ERROR\|FATAL' $(SCAN_BUILD)/bad/scan_shift.log | head -20; \
	if [ $$status -eq 0 ] || grep -q '^scan shift: PASS' $(SCAN_BUILD)/bad/scan_shift.log; then \
	  echo "scan-shift-bad: the broken chain passed"; exit 1; fi; \
	grep -q 'scan shift: FAIL' $(SCAN_BUILD)/bad/scan_shift.log || { echo "scan-shift-bad: no FAIL line"; exit 1; }; \
	echo "scan-shift-bad: the simulation failed on the broken chain, as it must"
