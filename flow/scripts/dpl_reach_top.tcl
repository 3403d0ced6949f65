# Give every legalization of the top the reach of detail placement
#
# The flow's tree and global-route steps call detailed_placement without
# arguments. Buffers that the tree's clock-net repair puts on long clock
# wires can land over a slice, beyond the default reach of the legalizer,
# which then stops on DPL-0036 (wire61210 in the tree runs of
# mgu_top_route_01). Each call here gets the same reach as the top's detail
# placement (DETAIL_PLACEMENT_ARGS), unless it names one itself.
if {[llength [info commands ::mgu_detailed_placement]] == 0} {
  rename ::detailed_placement ::mgu_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      set args [concat {-max_displacement {1000 200}} $args]
    }
    ::mgu_detailed_placement {*}$args
  }
  puts "dpl_reach_top: detailed_placement reaches 1000 um across and 200 rows"
}
