# Project checks of the targets that sign-off does not measure

FLOW_HOME ?= /opt/orfs/flow
CHECK_CPUS ?= 6-8
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_PYTHON = $(CHECK_PIN) openroad -python -no_splash -exit
CHECK_TCL = $(CHECK_PIN) openroad -no_init -no_splash -exit
CHECK_DIR = $(CURDIR)/flow/checks
CHECK_BUILD = $(CURDIR)/build/checks

SLICE_FINAL_DB ?= $(CURDIR)/build/mgu_slice/results/asap7/mgu_slice/base/6_final.odb
TOP_FINAL_DB ?= $(CURDIR)/build/mgu_top/results/asap7/mgu_top/base/6_final.odb

# Clock arrivals are taken with sign-off's SS parasitics. Set these empty to
# estimate wires from placement on an earlier database.
SLICE_CHECK_SPEF ?= $(CURDIR)/build/signoff/mgu_slice/parasitics/SS.spef
TOP_CHECK_SPEF ?= $(CURDIR)/build/signoff/mgu_top/parasitics/SS.spef
TOP_CHECK_SLICE_LIB ?= $(CURDIR)/build/mgu_top/slice_views/mgu_slice_slow.lib
PORT_SKEW_LIMIT ?= 30

# Flat timing reads the netlists and SPEF of each level's whole sign-off run.
FLAT_SLICE_OUT ?= build/signoff/mgu_slice
FLAT_TOP_OUT ?= build/signoff/mgu_top
# The flat run also times the top with the slices' timing views and
# compares the slack at every slice pin (at most 5 ps apart).
FLAT_HIER_VIEWS ?= build/mgu_top/slice_views
FLAT_OPTIONS ?= --hier-views $(FLAT_HIER_VIEWS)

.PHONY: check-slice-physical check-top-physical check-top-ir check-scan-si flat-timing check-bad-inputs

# utilization, Vt mix and port clocks of the slice
check-slice-physical:
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(CHECK_PYTHON) $(CHECK_DIR)/utilization.py --odb $(SLICE_FINAL_DB) || status=1; \
	$(CHECK_PYTHON) $(CHECK_DIR)/slvt_share.py --odb $(SLICE_FINAL_DB) --design mgu_slice || status=1; \
	CHECK_ODB=$(SLICE_FINAL_DB) CHECK_SDC=$(CURDIR)/flow/sdc/mgu_slice_func.sdc CHECK_SPEF=$(SLICE_CHECK_SPEF) \
	  CHECK_CORNER=SS CHECK_CLOCK=clk_core CHECK_SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
	  CHECK_REPORT=$(CHECK_BUILD)/port_clocks_mgu_slice.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_TCL) $(CHECK_DIR)/port_clocks.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "check-slice-physical: FAIL"; exit 1; fi; \
	echo "check-slice-physical: PASS"

# slice row, strip, result pins, Vt mix and port clocks of the top
check-top-physical:
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(CHECK_PYTHON) $(CHECK_DIR)/slice_row.py --odb $(TOP_FINAL_DB) || status=1; \
	$(CHECK_PYTHON) $(CHECK_DIR)/strip_aspect.py --odb $(TOP_FINAL_DB) || status=1; \
	$(CHECK_PYTHON) $(CHECK_DIR)/result_pins.py --odb $(TOP_FINAL_DB) --revision base || status=1; \
	$(CHECK_PYTHON) $(CHECK_DIR)/slvt_share.py --odb $(TOP_FINAL_DB) --design mgu_top || status=1; \
	CHECK_ODB=$(TOP_FINAL_DB) CHECK_SDC=$(CURDIR)/flow/sdc/mgu_top_func.sdc CHECK_SPEF=$(TOP_CHECK_SPEF) \
	  CHECK_EXTRA_LIBS=$(TOP_CHECK_SLICE_LIB) CHECK_CORNER=SS CHECK_CLOCK=clk_core \
	  CHECK_SKEW_LIMIT=$(PORT_SKEW_LIMIT) CHECK_REPORT=$(CHECK_BUILD)/port_clocks_mgu_top.txt FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_TCL) $(CHECK_DIR)/port_clocks.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "check-top-physical: FAIL"; exit 1; fi; \
	echo "check-top-physical: PASS"

# proof of the functional mode's false path through the slices' scan outputs
check-scan-si:
	$(CHECK_PYTHON) $(CHECK_DIR)/scan_si_func.py --odb $(TOP_FINAL_DB) --slice-odb $(SLICE_FINAL_DB) --sdc $(CURDIR)/flow/sdc/mgu_top_func.sdc \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The top's static drop with each slice's current spread along its supply
# straps, on sign-off's exported top and both levels' sign-off power tables
# (sign-off's own analysis takes a slice's current in at its centre column).
# About 40 minutes a net and mode on the whole network.
TOP_IR_DB ?= $(CURDIR)/build/signoff/mgu_top/layout/final.odb
TOP_IR_LIMIT ?= 2.0
IR_OPTIONS ?=
check-top-ir:
	FLOW_HOME=$(FLOW_HOME) $(CHECK_PIN) $(CHECK_DIR)/ir_spread.sh --top-db $(TOP_IR_DB) \
	  --top-power $(CURDIR)/build/signoff/mgu_top/power/instances.tsv \
	  --slice-db $(SLICE_FINAL_DB) --slice-power $(CURDIR)/build/signoff/mgu_slice/power/instances.tsv \
	  --slice-report $(CURDIR)/build/signoff/mgu_slice/report.json --limit $(TOP_IR_LIMIT) \
	  --out $(CHECK_BUILD)/ir_spread $(IR_OPTIONS)

# both levels flat in sta, func and shift at SS and FF
flat-timing:
	FLOW_HOME=$(FLOW_HOME) $(CHECK_PIN) $(CHECK_DIR)/flat_timing.sh \
	  --slice-out $(FLAT_SLICE_OUT) --top-out $(FLAT_TOP_OUT) --reports $(CHECK_BUILD)/flat_timing $(FLAT_OPTIONS)

# every check on a bad input, each of which must fail
check-bad-inputs:
	FLOW_HOME=$(FLOW_HOME) CHECK_CPUS=$(CHECK_CPUS) $(CHECK_DIR)/bad_inputs.sh
