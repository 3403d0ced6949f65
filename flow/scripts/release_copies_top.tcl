# Free the placed copies

# Release the cells that place_copies_top.tcl fixed, so detail placement can
# legalize them. Taps and slices stay fixed.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release_copies_top: $released cells released"
