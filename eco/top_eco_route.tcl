# Unit top ECO revision, detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set block [ord::get_db_block]

# unroute every signal net of the cell that owns a pin
proc unroute_cell {block pin_name} {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "top_eco_route: no pin $pin_name"
  }
  set count 0
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Route the changed nets
# The router can stop with DRT-1231 (a pin with no access point) on a cell
# that the ECO left alone, as the base revision's repair did on trial fp7
# (run mgu_top_eco_01). The named cell's nets are then unrouted too and the
# route starts again, at most ECO_ROUTE_RETRIES times.
set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 4}]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_top_route_drc.rpt
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name] || $attempt >= $retries} {
    error $message
  }
  puts "top_eco_route: DRT-1231 at $pin_name, [unroute_cell $block $pin_name] nets of its cell unrouted, retry [expr {$attempt + 1}]"
}
set violations [detailed_route_num_drvs]
puts "top_eco_route: $violations routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$violations > 0} {
  error "top_eco_route: $violations routing violations left"
}
