# Put the slices' M5 pins on the top's M5 tracks
#
# The slices' south pins sit on M5 at the slice's own track pitch, and a
# slice placed off the top's M5 grid leaves every one of them between two
# tracks (DRT-0418). Global routing's pin access then found no access point
# for bank_addr[0] of all eight slices (DRT-0073, run mgu_top_route_01). Each
# slice moves west by whole M5 pitches plus its offset from the grid, never
# less far than its western neighbour, so that no channel widens.
# floorplan_top.py places them on the grid from the start, so this finds
# nothing to move in a new run.
set block [ord::get_db_block]
set grid ""
foreach tracks [$block getTrackGrids] {
  if {[[$tracks getTechLayer] getName] eq "M5"} {
    set grid $tracks
  }
}
if {$grid eq ""} {
  error "slice_grid_top: no M5 track grid"
}
lassign [$grid getGridPatternX 0] origin count pitch
set moved 0
unset -nocomplain previous
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice_$index]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
          break
        }
      }
      if {$pin_x ne ""} break
    }
    if {$pin_x ne ""} break
  }
  if {$pin_x eq ""} {
    error "slice_grid_top: u_slice_$index has no M5 signal pin"
  }
  # Move west, and never less far than the slice to the west, so that no
  # channel grows past its planned width.
  set delta [expr {-(($pin_x - $origin) % $pitch)}]
  if {[info exists previous]} {
    while {$delta > $previous} {
      set delta [expr {$delta - $pitch}]
    }
  }
  set previous $delta
  if {$delta == 0} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $delta}] $y
  $inst setPlacementStatus $status
  incr moved
  puts "slice_grid_top: u_slice_$index moved by [expr {$delta / double([$block getDbUnitsPerMicron])}] um onto the M5 tracks"
}
puts "slice_grid_top: $moved slices moved"
