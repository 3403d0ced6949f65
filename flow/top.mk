# Unit top flow targets

TOP_CONFIG := $(CURDIR)/flow/mgu_top/config.mk
TOP_BUILD := $(CURDIR)/build/mgu_top
# TOP_VARIANT names a trial's own results folder (ORFS FLOW_VARIANT).
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_BUILD)/results/asap7/mgu_top/$(TOP_VARIANT)
TOP_CPUS ?= 0-3
TOP_PIN := taskset -c $(TOP_CPUS)
TOP_THREADS ?= 4

# The same cells as in the slice are barred (see flow.mk).
TOP_DONT_USE := $(SLICE_DONT_USE)

# TOP_FIRST_PASS = 1 bounds timing repair after the tree and skips the
# global-route repair, so that a first pass reaches GDS (see cts_top.tcl).
TOP_FIRST_PASS ?= 0
export TOP_FIRST_PASS
# Otherwise TOP_SETUP_MOVES caps setup repair after the tree (empty: no cap)
# and hold is repaired in full there, and TOP_GRT_REPAIR = 0 leaves out the
# repair after global routing, which redoes the incremental routes.
TOP_SETUP_MOVES ?=
export TOP_SETUP_MOVES
TOP_GRT_REPAIR ?= 1
# TOP_GRT_REPAIR_MOVES caps each timing repair after global routing. A cap
# of 400 on trial fp9 ended setup repair at -197.9 ps from -70.9 ps, 61
# buffers removed (run mgu_top_cts_09), so it is left empty.
TOP_GRT_REPAIR_MOVES ?=
export TOP_GRT_REPAIR_MOVES
# TOP_GRT_HOLD_MARGIN is the hold margin, in ps, of that repair's hold part
# alone, after setup is repaired in full (pre_grt_top.tcl); empty repairs
# both in one call to the flow's margin.
TOP_GRT_HOLD_MARGIN ?= 0
export TOP_GRT_HOLD_MARGIN
TOP_FIRST_PASS_ARGS = $(if $(filter 1,$(TOP_FIRST_PASS))$(filter 0,$(TOP_GRT_REPAIR)),SKIP_INCREMENTAL_REPAIR=1)

# The test inputs stay free in the flow, so that the shift paths get hold
# repair (see mgu_top_func.sdc).
TOP_ORFS = MGU_SCAN_FREE=1 $(TOP_PIN) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(TOP_FIRST_PASS_ARGS) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(TOP_VARIANT) \
  NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(TOP_BUILD)/slice_views "DONT_USE_CELLS=$(TOP_DONT_USE)"

# The slice's views come from its routed database and parasitics.
TOP_SLICE_RESULTS ?= $(CURDIR)/build/mgu_slice/results/asap7/mgu_slice/base
TOP_SLICE_DB ?= $(TOP_SLICE_RESULTS)/6_final.odb
TOP_SLICE_SPEF ?= $(wildcard $(TOP_SLICE_RESULTS)/6_final.spef)

.PHONY: top-synth top-cells top-early top-slice-views top-floorplan top-place \
  top-congestion top-timing top-image

# synthesis, slice as a black box or by its views
top-synth:
	@echo "top: synthesis"
	$(TOP_ORFS) SLICE_BLACK_BOX=1 $(TOP_RESULTS)/1_2_yosys.v

# cell count by unit
top-cells: top-synth
	@echo "top: cells by unit"
	python3 flow/scripts/cells_top.py $(TOP_RESULTS)/1_2_yosys.v

# early sign-off on the synthesized netlist, since CI does not place the top
top-early: top-synth
	@echo "top: early sign-off"
	$(TOP_PIN) signoff run signoff/mgu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/mgu_top.early

# slice abstract and timing views, one corner a session
TOP_VIEWS := $(TOP_BUILD)/slice_views

top-slice-views: $(TOP_VIEWS)/mgu_slice.lef

$(TOP_VIEWS)/mgu_slice.lef: $(wildcard $(TOP_SLICE_DB))
	@echo "top: slice views from $(TOP_SLICE_DB)"
	@test -f $(TOP_SLICE_DB) || { echo "top: no placed slice at $(TOP_SLICE_DB); run slice-place first"; exit 1; }
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner SLICE_VIEWS=$(TOP_VIEWS) SLICE_DB=$(TOP_SLICE_DB) SLICE_SPEF=$(TOP_SLICE_SPEF) \
	  SLICE_SDC=$(CURDIR)/flow/sdc/mgu_slice_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_PIN) openroad -no_init -threads 4 -exit flow/scripts/slice_views_top.tcl || exit 1; \
	done
	if [ -f $(TOP_SLICE_RESULTS)/6_final.gds ]; then cp $(TOP_SLICE_RESULTS)/6_final.gds $(TOP_VIEWS)/mgu_slice.gds; fi

# floorplan: outline, slices, pins, groups and power grid
top-floorplan: top-synth top-slice-views
	@echo "top: floorplan"
	$(TOP_ORFS) do-1_synth do-2_1_floorplan
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan_top.py RUN_LOG_NAME_STEM=2_2_floorplan_top run
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# global placement with scan stitching, then buffering of long wires
top-place: top-floorplan
	@echo "top: global placement"
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

# global routing of the placed top, to find where the overflow lies
top-congestion:
	@echo "top: congestion from global routing"
	$(TOP_ORFS) PLACED_DB=$(or $(TOP_CONGESTION_DB),3_4_place_resized.odb) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion_top.tcl RUN_LOG_NAME_STEM=3_8_congestion_top run

# setup and hold at SS on placement parasitics
top-timing:
	@echo "top: placed timing"
	$(TOP_ORFS) PLACED_DB=3_4_place_resized.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_top.tcl RUN_LOG_NAME_STEM=3_9_timing_top run

# picture of the placed strip
top-image:
	$(TOP_ORFS) 3_4_place_resized.odb.def
	QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(PYTHON_EXE) flow/scripts/image_top.py \
	  $(TOP_RESULTS)/3_4_place_resized.odb.def $(TOP_VIEWS)/mgu_slice.lef $(TOP_BUILD)/mgu_top_placed.png

# Stages after global placement, each from the database of the one before
.PHONY: top-resize top-dp top-cts top-grt top-route top-final top-gds top-late

# buffering of long wires and of the test inputs' trees (part of top-place;
# this target redoes it alone)
top-resize:
	$(TOP_ORFS) do-3_4_place_resized

top-dp:
	$(TOP_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

top-cts:
	$(TOP_ORFS) do-4_1_cts do-4_cts

top-grt:
	$(TOP_ORFS) do-5_1_grt

# TOP_DRT_ITERATIONS caps the router's iterations, as SLICE_DRT_ITERATIONS
# does for the slice (a cap of N runs N + 1 iterations).
TOP_DRT_ITERATIONS ?=
TOP_DRT_CAP = $(if $(TOP_DRT_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1)
top-route:
	$(TOP_ORFS) $(TOP_DRT_CAP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report's drop analysis takes each slice's current in at the
# slice's centre column, as sign-off's does; sign-off repeats it, and the
# project's own check (check-top-ir) spreads the current. The stage leaves it
# out, since at the top it is long and takes much memory, unless
# TOP_FINAL_IR=1.
TOP_FINAL_IR ?= 0
TOP_FINAL_IR_ARGS = $(if $(filter 1,$(TOP_FINAL_IR)),,PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=)

top-final:
	$(TOP_ORFS) $(TOP_FINAL_IR_ARGS) do-finish

top-gds:
	$(TOP_ORFS) do-gds

top-late:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-dp top-cts top-grt \
	  top-route top-final top-gds

# failing paths grouped by start and end, with the worst of each in full
top-paths:
	$(TOP_ORFS) PLACED_DB=$(or $(TOP_PATHS_DB),3_4_place_resized.odb) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/paths_top.tcl RUN_LOG_NAME_STEM=3_9_paths_top run

# post-route repair of the top (repair_top.tcl): slew, clock-leaf, hold and
# bounded setup repair on the extracted parasitics, rerouting only the changed
# nets (the detailed route in a second session, repair_route_top.tcl).
# It writes 6_1_fill.odb, and the final report (do-6_report, not do-finish,
# which would fill the routed database again) and the GDS follow from it.
# The database before the repair is kept as 6_final_pre_repair.odb.
# top-repair-grt runs the first session (the repair and its incremental
# global route, 6_repair_grt.odb) and top-repair-route the second (detailed
# route, final report and GDS), so that a session can end between them.
.PHONY: top-repair top-repair-grt top-repair-route
top-repair: top-repair-grt top-repair-route

top-repair-grt:
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_repair_input.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_repair_input.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_repair_input.spef
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_pre_repair.odb
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_top.tcl RUN_LOG_NAME_STEM=6_repair run

top-repair-route:
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_route_top.tcl RUN_LOG_NAME_STEM=6_repair_route run
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_ORFS) $(TOP_FINAL_IR_ARGS) do-6_report
	$(TOP_ORFS) do-gds
