# SRAM pin access by orientation

# Usage: PROBE_DB=db.odb PROBE_ORIENT=R90 openroad -no_splash -exit pin_access_orient.tcl
read_db $::env(PROBE_DB)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set block [ord::get_db_block]

# Strip the supply wiring
# The grid is taken away so that only the macro's own shapes can block a pin.
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Turn every macro in place
set turned 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setOrient $::env(PROBE_ORIENT)
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  incr turned
}
puts "pin_access_orient: $turned macros turned $::env(PROBE_ORIENT)"

# Look for access points
if {[catch {pin_access} message]} {
  puts "pin_access_orient: $::env(PROBE_ORIENT) FAIL $message"
  exit 1
}
puts "pin_access_orient: $::env(PROBE_ORIENT) every pin has access"
