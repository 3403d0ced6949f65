# Whistler-MGU build

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all ci bench bench-slice early model cases check-model clean

all: ci

# cases and the reference model
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/test_model.py

# protocol models (outside CI)
model:
	$(MAKE) -C model/murphi

# bench and design checks of both levels
bench:
	signoff run signoff/mgu_top.toml --only lock,design,bench --out build/signoff/ci_mgu_top

bench-slice:
	signoff run signoff/mgu_slice.toml --only lock,design,bench --out build/signoff/ci_mgu_slice

include flow/flow.mk

# continuous integration
ci: check-model bench bench-slice slice-place slice-early top-early check-floorplan

clean:
	rm -rf build/*
