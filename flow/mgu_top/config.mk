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
export ASAP7_USE_VT = LVT RVT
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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch_top.tcl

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
