# Whistler-MGU build

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all ci ci-slice bench bench-slice fourstate model cases check-model clean

all: ci

# cases and the reference model
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/test_model.py

# protocol models (outside CI)
model:
	$(MAKE) -C model/murphi

# bench, design checks and mutants of both levels
BENCH_CPUS ?= 0-2
BENCH_SLICE_CPUS ?= 3-5

bench:
	taskset -c $(BENCH_CPUS) signoff run signoff/mgu_top.toml -j 3 --only lock,design,bench,mutants --out build/signoff/ci_mgu_top

bench-slice:
	taskset -c $(BENCH_SLICE_CPUS) signoff run signoff/mgu_slice.toml -j 3 --only lock,design,bench,mutants --out build/signoff/ci_mgu_slice

# four-state reset check in Icarus
fourstate:
	tests/fourstate/run.sh

include flow/flow.mk

# continuous integration
ci: check-model fourstate bench bench-slice ci-slice top-early

# the slice's checks read its placed database, so they follow the placement
ci-slice:
	$(MAKE) slice-place
	$(MAKE) slice-early check-floorplan

clean:
	rm -rf build/*
