# Whistler-MGU build

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all ci ci-slice bench bench-slice fourstate model cases check-model clean \
  signoff signoff-slice signoff-top signoff-verdicts scan-test

all: ci

# cases and the reference model
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/test_model.py

# protocol models (outside CI)
model:
	$(MAKE) -C model/murphi

# bench, design checks, mutants and coverage of both levels
BENCH_CPUS ?= 0-2
BENCH_SLICE_CPUS ?= 3-5

bench:
	taskset -c $(BENCH_CPUS) signoff run signoff/mgu_top.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/ci_mgu_top

bench-slice:
	taskset -c $(BENCH_SLICE_CPUS) signoff run signoff/mgu_slice.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/ci_mgu_slice

# four-state reset check in Icarus
fourstate:
	tests/fourstate/run.sh

include flow/flow.mk
include flow/checks.mk
include flow/eco.mk
include flow/views.mk

# continuous integration
ci: check-model fourstate bench bench-slice ci-slice top-early

# the slice's checks read its placed database, so they follow the placement
ci-slice:
	$(MAKE) slice-place
	$(MAKE) slice-early check-floorplan

# whole build and sign-off of both levels, from a clean checkout
# Runs repeat exactly at a fixed thread count, so it is pinned here.
SIGNOFF_CPUS ?= 0-7
SIGNOFF_THREADS ?= 8

# The top's post-route repair runs TOP_REPAIR_PASSES times, each pass on
# the routed database of the one before: the best routed top (trial fp9r6)
# is the fourth repair of its routed trial fp9, each made with the flow of
# its own commit (runs mgu_top_repair_03 to mgu_top_repair_05); four passes
# of one commit's flow have not been run in a row. A pass took 1 h 25 min
# at 14 threads on fp9r5 (6 min, then 1 h 19 min for the detailed route,
# the report and the GDS); at the pinned thread count it is not timed.
TOP_REPAIR_PASSES ?= 4

signoff:
	$(MAKE) slice-place slice-late SLICE_CPUS=$(SIGNOFF_CPUS) NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) signoff-slice
	$(MAKE) top-slice-views top-place top-late TOP_CPUS=$(SIGNOFF_CPUS) TOP_THREADS=$(SIGNOFF_THREADS)
	for pass in $$(seq $(TOP_REPAIR_PASSES)); do \
	  $(MAKE) top-repair TOP_CPUS=$(SIGNOFF_CPUS) TOP_THREADS=$(SIGNOFF_THREADS) || exit 1; \
	done
	$(MAKE) signoff-top views
	$(MAKE) eco-slice eco-top SLICE_CPUS=$(SIGNOFF_CPUS) TOP_CPUS=$(SIGNOFF_CPUS) TOP_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-eco
	$(MAKE) views REVISION=eco
	$(MAKE) -k check-slice-physical check-top-physical check-top-ir check-scan-si scan-test flat-timing \
	  CHECK_CPUS=$(SIGNOFF_CPUS)
	$(MAKE) signoff-verdicts

# A level that fails still lets the build go on, so that every miss is
# known; the verdicts are read back at the end.
signoff-slice:
	-taskset -c $(SIGNOFF_CPUS) signoff run signoff/mgu_slice.toml -j $(SIGNOFF_THREADS) --record

signoff-top:
	-taskset -c $(SIGNOFF_CPUS) signoff run signoff/mgu_top.toml -j $(SIGNOFF_THREADS) --record

signoff-verdicts:
	python3 -c 'import json,sys; v={n: json.load(open(f"build/signoff/{n}/report.json"))["verdict"] for n in ("mgu_slice","mgu_top","mgu_slice_eco","mgu_top_eco")}; print(v); sys.exit(any(x not in ("PASS","OPEN") for x in v.values()))'

# scan shift through every chain of the final netlists
scan-test:
	SCAN_CPUS=$(SIGNOFF_CPUS) tests/scan/run.sh --slice $(SLICE_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb

clean:
	rm -rf build/*
