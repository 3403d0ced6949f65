# Slice stages after global placement

# Each target runs one stage from the database of the stage before, so a
# change reruns only what follows it. ORFS's do- targets skip the make
# dependencies, which would otherwise synthesize again whenever the RTL is
# newer than the netlist.

.PHONY: slice-dp slice-cts slice-grt slice-route slice-final slice-gds slice-repair slice-late slice-late-image

# resize and detail placement
slice-dp:
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, SRAM clocks on the register tree, timing repair
slice-cts:
	$(SLICE_ORFS) do-4_1_cts do-4_cts

# global routing with repair
slice-grt:
	$(SLICE_ORFS) do-5_1_grt

# detailed routing and fill
# SLICE_DRT_ITERATIONS caps the router's iterations for a first full pass, which
# then goes on to GDS with the violations that are left, and skips the antenna
# repair that would route again. The router counts iterations from 0, so a
# cap of N runs N + 1 of them.
SLICE_DRT_ITERATIONS ?=
SLICE_DRT_CAP = $(if $(SLICE_DRT_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(SLICE_DRT_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1)
slice-route:
	$(SLICE_ORFS) $(SLICE_DRT_CAP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report, netlist and parasitics
slice-final:
	$(SLICE_ORFS) do-finish

# stream the GDS
slice-gds:
	$(SLICE_ORFS) do-gds

# post-route repair (flow/scripts/repair_slice.tcl), run on its own
# until one run of it has converged (run mgu_slice_eco_01 did not): the final
# database and its parasitics become the repair's input, the repair writes
# 6_1_fill.odb, and the final report (do-6_report, not do-finish, which
# would fill the routed database again) and the GDS follow from it. The database
# before the repair is kept as 6_final_pre_repair.odb.
slice-repair:
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_repair_input.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_RESULTS)/6_repair_input.sdc
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_repair_input.spef
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final_pre_repair.odb
	$(SLICE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_slice.tcl RUN_LOG_NAME_STEM=6_repair run
	$(SLICE_ORFS) do-6_report
	$(SLICE_ORFS) do-gds

# every stage from the placed database
slice-late:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-dp slice-cts slice-grt \
	  slice-route slice-final slice-gds

# picture of a later stage, for example SLICE_STAGE=4_cts
SLICE_STAGE ?= 4_cts
slice-late-image:
	$(SLICE_ORFS) $(SLICE_STAGE).odb.def
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/slice_image.py \
	  $(SLICE_RESULTS)/$(SLICE_STAGE).odb.def $(SLICE_BUILD)/mgu_slice_$(SLICE_STAGE).png

# static IR estimate of the placed slice (ir_estimate_slice.tcl); IR_PDN
# rebuilds the grid from another script first
IR_PDN ?=
slice-ir-estimate:
	IR_DB=$(SLICE_RESULTS)/$(SLICE_PLACED) IR_SDC=$(CURDIR)/flow/sdc/mgu_slice_func.sdc IR_PDN=$(IR_PDN) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 taskset -c $(SLICE_CPUS) \
	  openroad -no_init -threads 2 -exit flow/scripts/ir_estimate_slice.tcl
