# Slice flow settings

MGU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
MGU_SCRIPTS = $(MGU_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = mgu_slice
export DESIGN_NICKNAME = mgu_slice

# sources
# Take the RTL list from the design description that sign-off reads, so that the
# flow and the checks build the same files. Macro models stay out: the Liberty
# views stand for the macros in synthesis.
SLICE_DESIGN_JSON ?= $(MGU_ROOT)/designs/mgu_slice.json
ifndef SLICE_RTL
  SLICE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/models/" not in f))' $(SLICE_DESIGN_JSON))
endif
export VERILOG_FILES = $(addprefix $(MGU_ROOT)/,$(SLICE_RTL))
export SDC_FILE = $(MGU_ROOT)/flow/sdc/mgu_slice_func.sdc
export SLICE_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
# LVT comes first, so it gives the flops, clock buffers and ties. SLVT is the
# faster flavour that repair may choose, held to 28% of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(MGU_SCRIPTS)/synth_gated.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# The response queues are flops by design (8 queues of QUEUE_DEPTH rows of 70
# bits, 4,480 bits at depth 8), above the flow's guard for memories.
export SYNTH_MEMORY_MAX_BITS = 9000

# floorplan
# The outline holds cells, taps and macros at 52% of the core after routing.
# The core is 84.24 um (312 rows) tall. Its width comes from the synthesized
# cell area at each queue depth, with growth planned for scan, repair and the
# clock tree.
SLICE_QUEUE_DEPTH := $(shell sed -n 's/.*QUEUE_DEPTH = \([0-9]*\);.*/\1/p' $(MGU_ROOT)/rtl/mgu_pkg.sv)
SLICE_CORE_WIDTH_4 = 189.918
SLICE_CORE_WIDTH_8 = 231.444
SLICE_CORE_WIDTH_12 = 272.538
SLICE_CORE_WIDTH_16 = 312.228
SLICE_CORE_WIDTH = $(SLICE_CORE_WIDTH_$(SLICE_QUEUE_DEPTH))
ifeq ($(SLICE_CORE_WIDTH),)
  $(error no slice outline for QUEUE_DEPTH $(SLICE_QUEUE_DEPTH))
endif
export DIE_AREA := 0 0 $(shell awk 'BEGIN { printf "%.3f", $(SLICE_CORE_WIDTH) + 2.16 }') 86.400
export CORE_AREA := 1.080 1.080 $(shell awk 'BEGIN { printf "%.3f", $(SLICE_CORE_WIDTH) + 1.08 }') 85.320
export MACRO_PLACEMENT_TCL = $(MGU_SCRIPTS)/floorplan_slice.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MGU_SCRIPTS)/pdn_slice.tcl
export POST_FLOORPLAN_TCL = $(MGU_SCRIPTS)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MGU_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(MGU_SCRIPTS)/supply_connect.tcl
export SCAN_CHAINS = 8

# detail placement
# improve_placement left 2,721 overlapping cells on this floorplan (DPL-0200),
# so detail placement runs the legalizer alone, which leaves none.
export ENABLE_DPO = 0

# timing repair
# Slew: the first whole sign-off run of the routed slice (run
# mgu_slice_route_04) found 11 to 23 data pins in the page bank at up to
# 341 ps against the 320 ps limit, after repair to the limit itself on
# estimated wires. Repair now keeps 20% below it.
export SLEW_MARGIN = 20
# Setup: the routed slice of run mgu_slice_route_05 lost 16 ps against its
# global route (+0.2 ps after the global route's repair, -16.2 ps in
# sign-off, on the reset input's fan-out), so repair before routing aims
# 20 ps above met.
export SETUP_SLACK_MARGIN = 20
# A hold margin of 20 ps put a buffer on almost every scan link after the tree
# (7,931 hold buffers, 4,913 of them on shift paths). 10 ps left 5,382 and
# covers the 4 to 6 ps that hold loses in the top's flat timing.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
# Port budgets follow the built tree, so the SDC is read again after the tree
# and timing repair runs there instead of inside the tree step. The SRAM clock
# pins come off the net before the tree and go on drivers of their own, fed
# from the register tree after it (cts_slice.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MGU_SCRIPTS)/cts_slice.tcl
export PRE_CTS_TCL = $(MGU_SCRIPTS)/macro_clock_detach.tcl
# -balance_levels was given here from commit a268724 on, but this OpenROAD
# reports it obsolete (CTS-0132) and ignores it, so the runs since then were
# built without it, and the change of clock skew between runs
# mgu_slice_cts_01 and mgu_slice_route_03 is not its effect. It is left out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# global routing
# Hold repair at this stage gets the HB delay cells as well.
export PRE_GLOBAL_ROUTE_TCL = $(MGU_SCRIPTS)/hold_cells.tcl
