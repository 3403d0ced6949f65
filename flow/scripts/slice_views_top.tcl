# Slice views for the top

set corner $::env(VIEW_CORNER)
set view_dir $::env(SLICE_VIEWS)
set corner_tags [dict create slow SS typical TT fast FF]
set tag [dict get $corner_tags $corner]
file mkdir $view_dir

# read one corner of the cell and memory libraries
# Write each view in a session with one corner loaded, because with several
# the fast view takes the slow clock-to-output and hides hold misses.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_211120.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
puts "slice_views: $corner corner, [llength $libraries] cell libraries"

# load the slice
read_db $::env(SLICE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Drop set_driving_cell from a run-time copy of the slice constraints,
# because write_timing_model would count the driver into every arc.
set source_sdc [open $::env(SLICE_SDC)]
set constraints [split [read $source_sdc] "\n"]
close $source_sdc
set view_sdc_path $view_dir/mgu_slice_views.sdc
set view_sdc [open $view_sdc_path w]
foreach line $constraints {
  if {[string match "*set_driving_cell*" $line]} continue
  puts $view_sdc $line
}
close $view_sdc
read_sdc $view_sdc_path

# Read the routed parasitics, or estimate wires from placement
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
  set ::clock_tree_built 1
  read_sdc $view_sdc_path
  set_propagated_clock [all_clocks]
  puts "slice_views: parasitics from $::env(SLICE_SPEF), propagated clock"
} else {
  # A database from the clock tree on has its tree, so its clock
  # propagates, on placement parasitics: such views stand in for the routed
  # ones while the slice routes, and clock about 40 ps later than those.
  set tree 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set tree 1
      break
    }
  }
  estimate_parasitics -placement
  if {$tree} {
    set ::clock_tree_built 1
    read_sdc $view_sdc_path
    set_propagated_clock [all_clocks]
    puts "slice_views: placement parasitics, propagated clock"
  } else {
    puts "slice_views: placement parasitics, ideal clock"
  }
}

# write the timing view
write_timing_model -library_name mgu_slice_$corner $view_dir/mgu_slice_$corner.lib
puts "slice_views: wrote $view_dir/mgu_slice_$corner.lib"

# write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mgu_slice.lef
  puts "slice_views: wrote $view_dir/mgu_slice.lef"
}
