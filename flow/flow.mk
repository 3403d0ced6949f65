# Flow targets of the slice and the top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
SLICE_CPUS ?= 9-14
PYTHON_EXE ?= /opt/eda/bin/python3

SLICE_CONFIG = $(CURDIR)/flow/mgu_slice/config.mk
SLICE_BUILD = $(CURDIR)/build/mgu_slice
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/mgu_slice/base
SLICE_PLACED = 3_3_place_gp.odb

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets this
# list itself, so it is given on the command line. It bars the HB delay cells
# too, which hold repair frees in its own hooks (port buffering took HB3 as
# an input buffer when they were free from the start).
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The scan enable stays free in the flow, so that shift paths get hold repair.
SLICE_ORFS = MGU_SCAN_FREE=1 taskset -c $(SLICE_CPUS) \
  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-place-checks slice-early \
  check-floorplan slice-image slice-clean

# synthesis
slice-synth:
	$(SLICE_ORFS) synth

# floorplan, macros, taps, grid and scan swap
slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

# global placement with scan stitching, then the placed checks
slice-place: slice-floorplan
	$(SLICE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory slice-place-checks

slice-place-checks:
	MGU_SCAN_FREE=0 PLACED_DB=$(SLICE_PLACED) taskset -c $(SLICE_CPUS) \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_9_place_checks run

# early sign-off on the placed database
slice-early:
	taskset -c $(SLICE_CPUS) signoff run signoff/mgu_slice.toml \
	  --early $(SLICE_RESULTS)/$(SLICE_PLACED) --out build/signoff/mgu_slice.early

# floorplan and scan targets
check-floorplan:
	taskset -c $(SLICE_CPUS) openroad -python -no_splash -exit flow/check_floorplan.py \
	  --odb $(SLICE_RESULTS)/$(SLICE_PLACED) --config $(SLICE_CONFIG)

# picture of the placed slice
slice-image:
	$(SLICE_ORFS) $(SLICE_PLACED).def
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/slice_image.py \
	  $(SLICE_RESULTS)/$(SLICE_PLACED).def $(SLICE_BUILD)/mgu_slice_placed.png

slice-clean:
	rm -rf $(SLICE_BUILD)

-include $(CURDIR)/flow/top.mk
-include $(CURDIR)/flow/slice_late.mk
