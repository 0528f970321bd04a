LEVELS := wcse_slice_w wcse_slice_s wcse_top
SLICES := wcse_slice_w wcse_slice_s
SIGNOFF ?= signoff

.PHONY: all ci lock bench early model clean
all: ci

include tools/tools.mk

# CHECKS BEFORE LAYOUT
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/wcse_top.toml --only lock,design,bench --out build/signoff/wcse_top.bench

model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

clean:
	rm -rf build/*
