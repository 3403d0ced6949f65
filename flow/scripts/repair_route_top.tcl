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
# The stops fall in the third iteration, the first whose workers rip up nets
# that kept their wires from the earlier route, and all seven so far (fp9r
# three, fp9r4 three, fp7's ECO revision one) were on SE or D pins of scan
# flops in the crossbars' allocators, whose nets kept their wires; a pin
# whose cell's nets were unrouted first never stopped it again. Each retry
# restarts the route (about 50 minutes to the third iteration on fp9r4), so
# the nets of the whole class are unrouted before the first pass: every
# signal net, clock nets aside, on a cell whose name matches
# REPAIR_ROUTE_UNROUTE_CELLS (a regular expression; default the crossbars'
# allocators) and whose master matches REPAIR_ROUTE_UNROUTE_MASTERS (a
# pattern; default SDFH*, the scan flops). On fp9r4 that is 13,080 flops
# and 25,334 nets of 127,225, the first iteration routing them anew.
# REPAIR_ROUTE_UNROUTE_CELLS = none leaves it out.
set class_cells [expr {[info exists ::env(REPAIR_ROUTE_UNROUTE_CELLS)] ? $::env(REPAIR_ROUTE_UNROUTE_CELLS) : {^u_(req|rsp)_xbar/g_alloc}}]
set class_masters [expr {[info exists ::env(REPAIR_ROUTE_UNROUTE_MASTERS)] ? $::env(REPAIR_ROUTE_UNROUTE_MASTERS) : "SDFH*"}]
if {$class_cells ne "none"} {
  set class_count 0
  set class_nets 0
  foreach inst [$block getInsts] {
    if {![regexp -- $class_cells [$inst getName]]} continue
    if {![string match $class_masters [[$inst getMaster] getName]]} continue
    incr class_count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr class_nets
      }
    }
  }
  if {$class_count == 0} {
    error "repair_route_top: no cell matches $class_cells with a master $class_masters"
  }
  puts "repair_route_top: $class_nets nets of $class_count cells matching $class_cells ($class_masters) unrouted before the first pass"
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
