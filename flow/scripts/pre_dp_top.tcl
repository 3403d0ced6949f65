# Unit top before detail placement
#
# Two fixes that legalization needs (run mgu_top_place_06 stopped at DPL-0033
# without them):
# - Rows shorter than 12 um lie only in the 10 um channels between slices and
#   at the strip's ends, inside the channel blockages. Their end caps failed
#   the placed-in-rows check (4,480 cells). No logic goes there, so the tap
#   and end-cap cells in them are removed. The rows stay: with them removed,
#   check_placement stopped on an index out of range after legalization.
# - The scan_out gates are created by scan_stitch_top.tcl after global
#   placement and were never placed (10 cells). Each goes beside its pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set short [expr {round(12 * $dbu)}]

# short rows, keyed by their lower edge
set boxes [dict create]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $short} continue
  dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  incr short_rows
}

# tap and end-cap cells inside them
set cells_removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $boxes $y]} continue
  foreach span [dict get $boxes $y] {
    lassign $span west east
    if {$x >= $west && $x < $east} {
      odb::dbInst_destroy $inst
      incr cells_removed
      break
    }
  }
}
puts "pre_dp_top: removed $cells_removed tap and end-cap cells from $short_rows rows shorter than 12 um"

# scan_out gates beside their pins
set core [$block getCoreArea]
set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "pre_dp_top: scan_out\[$chain\] has no gate"
  }
  if {[$gate getPlacementStatus] ne "NONE" && [$gate getPlacementStatus] ne "UNPLACED"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $gate setLocation [expr {[$core xMin] + round(2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setPlacementStatus PLACED
  incr placed
}
puts "pre_dp_top: placed $placed scan_out gates beside their pins"

# Buffer the scan ports at their pins
# buffer_ports skipped scan_in[9] and every scan_out (their nets are created
# by the stitch, and the outputs' gates sit under case analysis), and
# sign-off found 11 scan ports meeting logic with no buffer (run
# mgu_top_route_08).
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffer_found 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer_found 1
    }
  }
  if {$buffer_found} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 3.0), [$core xMax] / double($dbu) - 3.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 3.0), [$core yMax] / double($dbu) - 3.0)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name [string map {[ _ ] {}} [$bterm getName]]_buffer
  incr buffered
}
puts "pre_dp_top: buffered $buffered scan ports at their pins"
