# Unit top, ORFS settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = mgu_top
export DESIGN_NICKNAME = mgu_top

# sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mgu_pkg.sv \
  $(filter-out %/mgu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/mgu_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The slice sources are parsed even where the slice is a black box, so the
# memories that it wraps are read from their Liberty views.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Synthesis always takes the slice as a black box, because the frontend puts
# a parameter on its instances that a Liberty cell does not have. Layout reads
# its abstract and slow timing view.
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/mgu_top/slice_views
ifeq ($(SLICE_BLACK_BOX),1)
export SYNTH_BLACKBOXES = mgu_slice
else
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mgu_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/mgu_slice_slow.lib
endif

# slice outline, as planned until the abstract exists
ifneq ($(wildcard $(SLICE_VIEWS)/mgu_slice.lef),)
export SLICE_WIDTH := $(shell awk '/^MACRO mgu_slice/{found=1} found && $$1=="SIZE"{print $$2; exit}' $(SLICE_VIEWS)/mgu_slice.lef)
export SLICE_HEIGHT := $(shell awk '/^MACRO mgu_slice/{found=1} found && $$1=="SIZE"{print $$4; exit}' $(SLICE_VIEWS)/mgu_slice.lef)
else
export SLICE_WIDTH = 190
export SLICE_HEIGHT = 85
endif

# synthesis
export CORNER = WC
# LVT gives the flops and clock buffers, and repair may choose SLVT, as in
# the slice. With RVT as the second flavour, the long spine wires were
# buffered in RVT and the placed top missed by 458.0 ps (run mgu_top_place_05).
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_top.tcl
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth_gated.tcl
export SYNTH_ARGS = -noabc
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# strip outline
include $(PROJECT_ROOT)/flow/mgu_top/strip.mk
export STRIP_NORTH_CHANNEL STRIP_SLICE_CHANNEL
export STRIP_WIDTH := $(shell echo "2 * $(STRIP_END) + 8 * $(SLICE_WIDTH) + 7 * $(STRIP_SLICE_CHANNEL)" | bc)
export DIE_AREA = 0 0 $(STRIP_WIDTH) $(STRIP_HEIGHT)
export CORE_AREA = 2.16 2.16 $(shell echo "$(STRIP_WIDTH) - 2.16" | bc) $(shell echo "$(STRIP_HEIGHT) - 2.16" | bc)

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_top.tcl

# scan
# Flops become scan flops after the floorplan and are stitched after global
# placement, while the cells still carry their placed locations.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap_top.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/place_copies_top.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_place_top.tcl

# placement
export PLACE_DENSITY = 0.40

# Place without routability passes and judge congestion with the global router.
# The placer's own estimate appears to count the slices' M1 to M6 as full,
# while the top may use M7 alone over them, and no placement clears that.
export GPL_ROUTABILITY_DRIVEN = 0

# Weight the critical nets, because a broadcast to the eight slices keeps the
# same wire length wherever its driver sits along the strip.
export GPL_TIMING_DRIVEN = 1
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/resize_top.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# repair and reports
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/layer_rc_top.tcl

# corners
# The slice's views come one corner a file, each written in a session of its
# own.
export CORNERS = slow fast
ifneq ($(SLICE_BLACK_BOX),1)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/mgu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/mgu_slice_fast.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/mgu_slice.gds
endif
export GDS_ALLOW_EMPTY = fake.*

# detail placement
# Buffers that repair puts on long nets land over the slices, up to 43 um
# from the nearest row, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
# Short rows in the channels go, and the scan_out gates are placed, before
# legalization (pre_dp_top.tcl).
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_dp_top.tcl
export ENABLE_DPO = 0

# clock tree
# Port budgets follow the built tree, so timing repair runs after the tree
# step, with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_wire_top.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_top.tcl
export TOP_SDC = $(SDC_FILE)
# -balance_levels and -obstruction_aware are obsolete in this OpenROAD
# (CTS-0132, CTS-0128) and are left out. The regions are released before the
# tree (cts_wire_top.tcl), since the tree step's legalizer could not move
# clock buffers out of them (DPL-0036, run mgu_top_route_01).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# global routing
# The router charges the slices' M6 obstruction against M7 too, so over the
# abstract nine nets from the spine to the north channel crossed a slice
# with no M7 capacity (1,541 overflow in run mgu_top_route_07). The
# pre-route hook routes over a routing view of the slices instead, with
# their M6 obstruction at the top level, which left no overflow (run
# mgu_top_route_07, trial fp4). The router still keeps any overflow for the
# detailed router after ten iterations.
# TOP_GRT_CUGR = 1 (a trial setting) routes with the CUGR router instead. It
# takes a test net over a slice on M7 where the default router counts no M7
# capacity, but on the whole placed top it left 46,137 nets with overflow
# (total wire overflow 23,631) in 11 minutes (run mgu_top_route_05).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose -critical_nets_percentage $(TOP_GRT_CRITICAL) $(if $(filter 1,$(TOP_GRT_CUGR)),-use_cugr)
# Route long nets by resistance, so that the strip's critical nets take M6
# and M7. The resistance-aware layer assignment acts only on the nets that
# the router counts as critical, none by default. With 10% of the nets
# counted (TOP_GRT_CRITICAL = 10), the global route of trial fp7's tree put
# the list tree's west hops on M2 as before (113 um of M2 guides a net) and
# used every layer exactly as without (run mgu_top_cts_09), so the share
# stays 0. Instead, the pre-route hook (upper_layers_top.tcl) types the long
# point-to-point nets on paths short of setup as clock nets for the length
# of each global route, so that they take the clock nets' layers, M4 to M7
# (MIN_CLK_ROUTING_LAYER): nets of at least TOP_GRT_UPPER_LENGTH um (100)
# whose driver has under TOP_GRT_UPPER_SLACK ps of setup slack (150), worst
# first up to TOP_GRT_UPPER_BUDGET um of span (300,000). On trial fp9's
# tree, 2,387 nets were so taken, and M2's demand fell by 5.8% and M6's
# rose by 35% with no overflow (run mgu_top_route_10).
export ENABLE_RESISTANCE_AWARE = 1
export TOP_GRT_CRITICAL ?= 0
export TOP_GRT_UPPER_LENGTH ?= 100
export TOP_GRT_UPPER_SLACK ?= 150
export TOP_GRT_UPPER_BUDGET ?= 300000
# Antenna repair after global routing left the router with no routes for
# the parasitics that follow (EST-0005, run mgu_top_route_04), so antennas
# are repaired after detailed routing only.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Hold repair at this stage gets the HB delay cells as well.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_grt_top.tcl
