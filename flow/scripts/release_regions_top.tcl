# Release the top's placement regions before the clock tree
#
# The regions (floorplan_top.py) steer global placement, and detail placement
# keeps their members inside them. Clock buffers, dummy loads and repair
# buffers join no group, and the tree step's legalizer, which runs without a
# displacement limit of ours, could not move the ones that the tree put inside
# a region out of it: 461 cells stopped it on DPL-0036 (the tree runs of
# mgu_top_route_01). Every cell is placed by now, so the regions go.
set block [ord::get_db_block]
set groups 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr groups
}
set regions 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
puts "release_regions_top: released $groups groups and $regions regions"
