# Top post-route repair, second session: detailed route of the changed nets
#
# Reads the database that repair_top.tcl wrote after its incremental global
# route (the guides are in it), routes in detail with no parasitics loaded,
# fills again and writes 6_1_fill.odb, from which the final report and the
# GDS follow (make top-repair).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_repair_grt.odb 6_repair_grt.sdc

# The router can stop with DRT-1231 (a pin without an access point) on a
# cell that the repair left alone: on trial fp7 (run mgu_top_eco_01) it did so
# 23 minutes in, at u_rsp_xbar/g_alloc[7].u_alloc/g_slot[3].entries[1][15]/D.
# The cure that sign-off's notes give is to remove that cell's wires too
# and route again, so each such stop unroutes the named cell's nets and
# starts over, at most REPAIR_ROUTE_RETRIES times.
set block [ord::get_db_block]

# unroute_cell_nets: destroy the wires of every signal net on the cell that
# owns pin_name, so that the router lays them again (returns their count).
proc unroute_cell_nets {block pin_name} {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "repair_route_top: $pin_name is not in the database"
  }
  set unrouted 0
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  return $unrouted
}

# REPAIR_ROUTE_UNROUTE names pins at which an earlier try of the same repair
# stopped with DRT-1231, so that their cells' nets are unrouted before the
# first pass rather than after a lost one.
if {[info exists ::env(REPAIR_ROUTE_UNROUTE)]} {
  # split, not a list read, keeps the names' escaped brackets
  foreach pin_name [split $::env(REPAIR_ROUTE_UNROUTE)] {
    if {$pin_name eq ""} continue
    set n [unroute_cell_nets $block $pin_name]
    puts "repair_route_top: $n nets of the cell of $pin_name unrouted before the first pass"
  }
}
set retries [expr {[info exists ::env(REPAIR_ROUTE_RETRIES)] ? $::env(REPAIR_ROUTE_RETRIES) : 4}]
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_repair_route_drc.rpt
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  # The router names every such pin before it stops (three on trial fp9r,
  # in the third iteration, 63 minutes in), so all of them are taken, since
  # a retry starts again from the first iteration.
  set pin_names [lsort -unique [regexp -all -inline -- {DRT-1231\] Pin \S+} $output]]
  if {![llength $pin_names]} {
    error $message
  }
  incr attempt
  if {$attempt > $retries} {
    error "repair_route_top: DRT-1231 again after $retries retries, at [llength $pin_names] pins"
  }
  foreach match $pin_names {
    set pin_name [lindex [split $match] end]
    set unrouted [unroute_cell_nets $block $pin_name]
    puts "repair_route_top: DRT-1231 at $pin_name; $unrouted nets of its cell unrouted, retry $attempt of $retries"
  }
}
set violations [detailed_route_num_drvs]
puts "repair_route_top: $violations routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$violations > 0} {
  error "repair_route_top: $violations routing violations left"
}
