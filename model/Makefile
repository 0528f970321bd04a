BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := messages pipeline

.PHONY: all clean mutants $(MODELS:%=run-%) $(MUTANTS:%=mutant-%)

all: $(MODELS:%=run-%)

.SECONDARY:

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error of the verifier fails the target.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "$* model: running"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep "rules fired in" $(BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "$* model: FAIL (over $(TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "states explored\|liveness constraints" $(BUILD)/$*.log | tail -n 60; \
	  echo "$* model: FAIL"; exit 1; fi; \
	echo "$* model: PASS"

# WRONG RULES
# Each entry changes one rule of a model and must make its verifier fail with
# the given message, so that the checks are seen to catch the fault.
MUTANTS := end_frees_saved save_twice restore_waits early_return \
	save_done_at_last_w b_error_ignored launch_in_power_up \
	no_bypass no_write_stall valid_at_arrival

end_frees_saved.model := messages
end_frees_saved.sed := -e 's/cover "END OK of a SAVED wave" true;/& push(waves[w].simd, waves[w].map);/'
end_frees_saved.expect := segment pushed while free

save_twice.model := messages
save_twice.sed := -e 's/elsif waves\[w\].state != RUNNING then/elsif waves[w].state = FREE then/'
save_twice.expect := every segment is free or held by exactly one wave

restore_waits.model := messages
restore_waits.sed := -e 's/^  if (request.op = SAVE | request.op = RESTORE) & simd_busy(w) then/  if request.op = RESTORE \& waves[w].state = SAVED \& free_count(waves[w].simd) < waves[w].need then return true; end;\n&/' \
	-e 's/cover "RESTORE NO_SPACE" true;//'
restore_waits.expect := liveness property

early_return.model := messages
early_return.sed := -e 's/^      engine\[s\].failed := true;/      if !engine[s].failed then push(s, engine[s].map); for k: Seg do engine[s].map[k] := false; end; end;\n&/'
early_return.expect := restore writes a row it does not own

save_done_at_last_w.model := messages
save_done_at_last_w.sed := -e 's/^    & engine\[s\].b_pending = 0$$//'
save_done_at_last_w.expect := B response with no save in flight

b_error_ignored.model := messages
b_error_ignored.sed := -e 's/^    if r = SLVERR then engine\[s\].failed := true; end;//'
b_error_ignored.expect := restore returns data its save did not write

launch_in_power_up.model := messages
launch_in_power_up.sed := -e 's/return iso_sync | power = CLOSED;/return iso_sync;/'
launch_in_power_up.expect := ISO_DONE only with no wave running

no_bypass.model := pipeline
no_bypass.sed := -e 's/^  if stage2.valid & stage2.write & stage2.wave = w then$$/  if false then/'
no_bypass.expect := read misses the newest descriptor

no_write_stall.model := pipeline
no_write_stall.sed := -e 's/^  return stage2.valid & stage2.write;/  return false;/'
no_write_stall.expect := descriptor port used twice

valid_at_arrival.model := pipeline
valid_at_arrival.sed := -e 's/^  commit := REQUESTED;$$/&\n  table_valid := !table_valid;/' \
	-e '/^      table_valid := !table_valid;$$/d'
valid_at_arrival.expect := SAVE sees a mix of two table entries

mutants: $(MUTANTS:%=mutant-%)

$(MUTANTS:%=mutant-%): mutant-%: | $(BUILD)
	@sed $($*.sed) $($*.model).m > $(BUILD)/mutant_$*.m
	@if cmp -s $(BUILD)/mutant_$*.m $($*.model).m; then echo "mutant $*: edit did not apply"; exit 1; fi
	@$(RUMUR) --threads $(THREADS) --output $(BUILD)/mutant_$*.c $(BUILD)/mutant_$*.m > /dev/null
	@$(CC) $(CFLAGS) -o $(BUILD)/mutant_$* $(BUILD)/mutant_$*.c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/mutant_$* > $(BUILD)/mutant_$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "mutant $*: FAIL (over $(TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q "$($*.expect)" $(BUILD)/mutant_$*.log; then \
	  echo "mutant $*: caught ($($*.expect))"; \
	else echo "mutant $*: NOT CAUGHT"; exit 1; fi

clean:
	rm -rf $(BUILD)
