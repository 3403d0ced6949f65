# Slice macro and pin placement

# Write the plan from the floorplan database
set plan $::env(OBJECTS_DIR)/floorplan_slice_plan.tcl
set planner [file join [file dirname [info script]] floorplan_slice.py]
puts [exec openroad -python -no_splash -exit $planner $::env(RESULTS_DIR)/2_1_floorplan.odb $plan 2>@1]

# Apply it
source $plan

# Fix the macros and give each its keep-out
set block [ord::get_db_block]
# The flow sources this file in its own scope, so the names here stay apart
# from the macro placer's.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [ord::microns_to_dbu $keepout_x]
set keepout_y [ord::microns_to_dbu $keepout_y]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  if {[$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst $keepout_x $keepout_y $keepout_x $keepout_y
  }
}
