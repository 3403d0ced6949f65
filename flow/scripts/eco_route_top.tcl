# Unit top ECO, second session: detailed route of the changed nets
#
# Reads the database that eco_top.tcl wrote after its incremental global
# route (the guides are in it), routes in detail with no parasitics loaded,
# fills again and writes 6_1_fill.odb, from which the final report and the
# GDS follow (make top-eco).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc

detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "eco_route_top: $violations routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$violations > 0} {
  error "eco_route_top: $violations routing violations left"
}
