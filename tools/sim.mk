# SIMULATOR
POPPY ?= poppy
SIM_BUILD ?= build/h_sim
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300
FLOW_HOME ?= /opt/orfs/flow
SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# SOURCES
SIM_RTL = rtl/wcse_pkg.sv $(filter-out rtl/wcse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS := models/fakeram7_64x256.sv models/fakeram7_256x34.sv
SIM_RTL_MODELS := $(SIM_MACROS) models/ICGx1_ASAP7_75t_R.sv
SIM_BENCH_MODELS := tests/common/wcse_test_models.sv
SIM_INCLUDES := -Itests/common -Itests/power_off

RESET_X_TB := tests/reset_x/wcse_reset_x_tb.sv
POWER_OFF_TB := tests/power_off/wcse_power_off_tb.sv

# Bad inputs, each an RTL file with one fault put in by a script
RESET_X_BAD := $(SIM_BUILD)/bad/wcse_lanemap.sv
POWER_OFF_BAD := $(SIM_BUILD)/bad/wcse_top.sv
POWER_OFF_STATE_BAD := $(SIM_BUILD)/bad/credit/wcse_top.sv

# Final netlists of every level and the kit's cell models, with its empty
# modules for fill and tap cells. The kit has Verilog for its RVT cells only,
# so the LVT and SLVT models are renamed copies written into the build folder.
NETLIST_TOP ?= build/wcse_top/final.v
NETLIST_SLICES ?= build/wcse_slice_w/final.v build/wcse_slice_s/final.v
KIT_CELLS_RVT = $(wildcard $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(wildcard $(SIM_PLATFORM)/verilog/stdcell/empty.v)
KIT_CELLS = $(KIT_CELLS_RVT) $(SIM_BUILD)/cells/cells_lvt.v $(SIM_BUILD)/cells/cells_slvt.v

# swap_file(list, original, replacement)
swap_file = $(patsubst $(2),$(3),$(1))

# TOP STATE LISTS
# The power-off bench includes a list of the top's own state, written at each
# run. For the RTL it comes from a quick synthesis, whose register record names
# every register bit of the source and whose netlist places the clock gates
# and SRAM macros; for a netlist it is read off the netlist by cell type.
GATESYN ?= gatesyn
PYTHON ?= python3
STATE_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
STATE_SKIP := --top wcse_top --skip wcse_slice_w --skip wcse_slice_s
STATE_RTL_DIR := $(SIM_BUILD)/state_rtl
STATE_NETLIST_DIR := $(SIM_BUILD)/state_netlist
STATE_RTL := $(STATE_RTL_DIR)/wcse_top_state.svh

$(STATE_RTL_DIR)/wcse_top.registers.tsv: tools/register_list.tcl $(SIM_RTL)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/wcse_top.v
	LIST_TOP=wcse_top LIST_OUT=$(@D) LIST_THREADS=$(SIM_THREADS) LIST_RTL="rtl/wcse_pkg.sv rtl/wcse_top.sv" \
	LIST_RTL_DIR=rtl LIST_BLACKBOXES="wcse_slice_w wcse_slice_s" FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/register_list.tcl > $(@D)/register_list.log 2>&1 || { tail -20 $(@D)/register_list.log; exit 1; }
	@test -s $@ && test -s $(@D)/wcse_top.v || { echo "$@: the register record or its netlist is missing"; exit 1; }

$(STATE_RTL): scripts/top_state.py scripts/netlist.py $(STATE_RTL_DIR)/wcse_top.registers.tsv
	$(STATE_PYTHON) scripts/top_state.py rtl $(STATE_RTL_DIR)/wcse_top.v --record $(STATE_RTL_DIR)/wcse_top.registers.tsv \
	  $(STATE_SKIP) -o $@

# sim_run(name, files, top-level options, expected text)
# Writes the file list, runs the simulator and keeps its log. The run passes
# only with exit status 0 and the bench's own PASS line.
define sim_run
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(2) > $(SIM_BUILD)/$(1).f
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(SIM_BUILD)/$(1).f $(SIM_INCLUDES) $(3) --timescale 1ns/1ps \
	  --top tb --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(SIM_BUILD)/$(1).log 2>&1; \
	status=$$?; echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(SIM_BUILD)/$(1).log"; \
	grep -E '^(reset-x|power-off)[: ]' $(SIM_BUILD)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(SIM_BUILD)/$(1).log; then \
	  grep -m 10 -E '^ERROR' $(SIM_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS"
endef

# sim_run_bad(name, files, top-level options, expected failure text)
# The same run on a bad input, which passes only when the check fails with
# the expected message.
define sim_run_bad
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(2) > $(SIM_BUILD)/$(1).f
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(SIM_BUILD)/$(1).f $(SIM_INCLUDES) $(3) --timescale 1ns/1ps \
	  --top tb --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(SIM_BUILD)/$(1).log 2>&1; \
	status=$$?; echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(SIM_BUILD)/$(1).log"; \
	grep -m 3 -E '$(4)' $(SIM_BUILD)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q -E '$(4)' $(SIM_BUILD)/$(1).log; then \
	  echo "$(1): the check did not fail on its bad input"; exit 1; fi; \
	echo "$(1): failed as expected"
endef

.PHONY: reset-x reset-x-bad power-off power-off-bad power-off-state-bad power-off-netlist power-off-netlist-bad

reset-x:
	$(call sim_run,reset_x,$(SIM_RTL) $(SIM_RTL_MODELS) $(SIM_BENCH_MODELS) $(RESET_X_TB),,reset-x)

# Bad inputs, each an RTL file edited by a script from tests/cases/
$(RESET_X_BAD): rtl/wcse_lanemap.sv tests/cases/wcse_lanemap_no_reset.sed
	@mkdir -p $(@D)
	sed -f tests/cases/wcse_lanemap_no_reset.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: the edit matched nothing"; exit 1; }

$(POWER_OFF_BAD): rtl/wcse_top.sv tests/cases/wcse_top_clamp_open.sed
	@mkdir -p $(@D)
	sed -f tests/cases/wcse_top_clamp_open.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: the edit matched nothing"; exit 1; }

# The credit clamp of slice 2 open, and fill blind to the slice resets, so
# that unknown credits reach fill's counters but no port while off
$(POWER_OFF_STATE_BAD): rtl/wcse_top.sv tests/cases/wcse_top_credit_clamp_open.sed
	@mkdir -p $(@D)
	sed -f tests/cases/wcse_top_credit_clamp_open.sed $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "$@: the edit did not match both lines"; exit 1; }

reset-x-bad: $(RESET_X_BAD)
	$(call sim_run_bad,reset_x_bad,$(call swap_file,$(SIM_RTL),rtl/wcse_lanemap.sv,$(RESET_X_BAD)) \
	  $(SIM_RTL_MODELS) $(SIM_BENCH_MODELS) $(RESET_X_TB),,unknown control outputs: rf0_rd_valid)

# The bad inputs change connections only, so the good RTL's list serves them.
power-off: $(STATE_RTL)
	$(call sim_run,power_off,$(SIM_RTL) $(SIM_RTL_MODELS) $(SIM_BENCH_MODELS) $(POWER_OFF_TB),-I$(STATE_RTL_DIR),power-off)

power-off-bad: $(POWER_OFF_BAD) $(STATE_RTL)
	$(call sim_run_bad,power_off_bad,$(call swap_file,$(SIM_RTL),rtl/wcse_top.sv,$(POWER_OFF_BAD)) \
	  $(SIM_RTL_MODELS) $(SIM_BENCH_MODELS) $(POWER_OFF_TB),-I$(STATE_RTL_DIR),unknown while the slices are off)

power-off-state-bad: $(POWER_OFF_STATE_BAD) $(STATE_RTL)
	$(call sim_run_bad,power_off_state_bad,$(call swap_file,$(SIM_RTL),rtl/wcse_top.sv,$(POWER_OFF_STATE_BAD)) \
	  $(SIM_RTL_MODELS) $(SIM_BENCH_MODELS) $(POWER_OFF_TB),-I$(STATE_RTL_DIR),top state unknown while the slices are off: .*u_fill.credit_in_q)

# NETLIST HOOK
# The same power-off bench on the final netlists, from X, without timing.
$(SIM_BUILD)/cells/cells_lvt.v $(SIM_BUILD)/cells/cells_slvt.v: $(KIT_CELLS_RVT)
	@test -n "$(KIT_CELLS_RVT)" || { echo "power-off-netlist: no cell models in $(SIM_PLATFORM)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELLS_RVT) > $(SIM_BUILD)/cells/cells_lvt.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_CELLS_RVT) > $(SIM_BUILD)/cells/cells_slvt.v

# The list of flops is read off the top's netlist at every run, since its
# path can be given on the command line.
define netlist_check
	@missing=0; for netlist in $(1) $(NETLIST_SLICES); do \
	  test -s $$netlist || { echo "$@: missing netlist $$netlist"; missing=1; }; done; \
	if [ $$missing -ne 0 ]; then echo "$@: FAIL, the layout of every level must finish first"; exit 1; fi
	@mkdir -p $(2)
	$(STATE_PYTHON) scripts/top_state.py netlist $(1) $(STATE_SKIP) -o $(2)/wcse_top_state.svh
endef

power-off-netlist: $(SIM_BUILD)/cells/cells_lvt.v $(SIM_BUILD)/cells/cells_slvt.v
	$(call netlist_check,$(NETLIST_TOP),$(STATE_NETLIST_DIR))
	$(call sim_run,power_off_netlist,rtl/wcse_pkg.sv $(NETLIST_TOP) $(NETLIST_SLICES) $(KIT_CELLS) $(SIM_MACROS) \
	  $(SIM_BENCH_MODELS) $(POWER_OFF_TB),-DWCSE_NETLIST -nospecify -I$(STATE_NETLIST_DIR),power-off)

# A register-only fault in the top's netlist: fill's credit flop of slice 2
# reads the slice pin ahead of its clamp. The flat netlist has no reset input
# of fill to tie, so the fault differs from the RTL's.
POWER_OFF_NETLIST_BAD := $(SIM_BUILD)/bad/netlist/wcse_top.v
power-off-netlist-bad: $(SIM_BUILD)/cells/cells_lvt.v $(SIM_BUILD)/cells/cells_slvt.v
	@mkdir -p $(dir $(POWER_OFF_NETLIST_BAD))
	@test -s $(NETLIST_TOP) || { echo "$@: missing netlist $(NETLIST_TOP)"; exit 1; }
	$(STATE_PYTHON) tests/cases/wcse_top_credit_ahead_of_clamp.py $(NETLIST_TOP) -o $(POWER_OFF_NETLIST_BAD)
	$(call netlist_check,$(POWER_OFF_NETLIST_BAD),$(SIM_BUILD)/bad/netlist)
	$(call sim_run_bad,power_off_netlist_bad,rtl/wcse_pkg.sv $(POWER_OFF_NETLIST_BAD) $(NETLIST_SLICES) $(KIT_CELLS) $(SIM_MACROS) \
	  $(SIM_BENCH_MODELS) $(POWER_OFF_TB),-DWCSE_NETLIST -nospecify -I$(SIM_BUILD)/bad/netlist,top state unknown while the slices are off: .*u_fill.credit_in_q)
