# Unit top before global routing: HB cells for hold repair, and the
# legalizer's reach for the buffers that repair adds
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] dpl_reach_top.tcl]
source [file join [file dirname [info script]] slice_grid_top.tcl]
source [file join [file dirname [info script]] upper_layers_top.tcl]
set ::upper_layers_file $::env(RESULTS_DIR)/5_1_grt_upper_nets.txt
upper_layers_select_placed $::upper_layers_file

# Route over a routing view of the slices (slice_route_view_top.tcl), since
# over the abstract M7 above the slices has no capacity and global routing
# kept 1,541 overflow (run mgu_top_route_07). TOP_GRT_SLICE_VIEW = 0 routes
# over the abstract.
set ::slice_route_view [expr {![info exists ::env(TOP_GRT_SLICE_VIEW)] || $::env(TOP_GRT_SLICE_VIEW) != 0}]
if {$::slice_route_view} {
  source [file join [file dirname [info script]] slice_route_view_top.tcl]
}

# Keep the global router's overflow in every call
# The flow's first global_route takes GLOBAL_ROUTE_ARGS, but its incremental
# calls after repair and power recovery take no -allow_congestion, and the
# router stops on the nine nets over the slices (GRT-0116, run
# mgu_top_route_04). Every call of this session keeps the overflow for the
# detailed router, and an incremental call gets two extra iterations, not
# the router's default of fifty.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    # With no repair and no power recovery between them, the flow's
    # incremental pair changes nothing, and after it the router held no
    # routes for the parasitics (EST-0005, run mgu_top_route_04), so it is
    # left out then.
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    set recover [expr {[info exists ::env(RECOVER_POWER)] ? $::env(RECOVER_POWER) : 0}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && $recover == 0} {
      puts "pre_grt_top: global_route $args left out, nothing changed since the last route"
      return
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 2
    }
    # Long hops short of setup go on M4 to M7 (upper_layers_top.tcl), in
    # the incremental calls too, since a buffer that repair removes joins
    # two nets into a longer one.
    if {"-start_incremental" in $args} {
      set upper {}
    } elseif {$incremental} {
      set upper [upper_layers_mark]
    } else {
      set upper [upper_layers_mark_file $::upper_layers_file]
    }
    # The caught options are returned one level up, since as caught they
    # return nowhere (-level 0), and the call went on into the slices'
    # routing view with a second, incremental route, which crashed (signal
    # 11 in GlobalRouter::endIncremental, trial fp9u).
    if {$incremental || !$::slice_route_view} {
      catch {uplevel 1 [list ::global_route_stock {*}$args]} message options
      upper_layers_restore $upper
      dict incr options -level
      return -options $options $message
    }
    # Swap to the routing view only here, after pin access, which on the
    # view took vias from M6 onto the slices' M5 pins under the top-level M6
    # obstruction. Incremental routes stay on the abstract.
    slice_route_view_enter
    catch {uplevel 1 [list ::global_route_stock {*}$args]} message options
    slice_route_view_leave
    upper_layers_restore $upper
    dict incr options -level
    return -options $options $message
  }
}

# Hold repair after global routing, to no margin
# The flow repairs setup and hold in one call here, to the flow's 10 ps
# hold margin. In trial fp10's route the hold part took TNS from -4,017 to
# -240 ps in its first 330 endpoints, then spent 46 more minutes on 660 more
# endpoints with TNS unchanged, so on slack between 0 and the margin; the
# repair's -max_iterations does not bind on hold. Setup is repaired in full,
# then hold to TOP_GRT_HOLD_MARGIN ps (0), and the post-route repair
# (repair_top.tcl) takes hold again on the extracted parasitics. An empty
# value repairs both in one call as the flow does.
if {[info exists ::env(TOP_GRT_HOLD_MARGIN)] && $::env(TOP_GRT_HOLD_MARGIN) ne ""
    && [info commands ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper {args} {
    if {"-setup" in $args || "-hold" in $args} {
      return [uplevel 1 [list ::repair_timing_helper_flow {*}$args]]
    }
    uplevel 1 [list ::repair_timing_helper_flow -setup {*}$args]
    set flow_margin $::env(HOLD_SLACK_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
    puts "pre_grt_top: hold repaired to $::env(TOP_GRT_HOLD_MARGIN) ps"
    uplevel 1 [list ::repair_timing_helper_flow -hold {*}$args]
    set ::env(HOLD_SLACK_MARGIN) $flow_margin
  }
}

# Cap the repair after global routing
# In run mgu_top_route_09 the repair on global-routing parasitics spent 53
# minutes on hold, one endpoint an iteration, for 30 buffers; the
# post-route repair (repair_top.tcl) takes hold on the extracted
# parasitics anyway. TOP_GRT_REPAIR_MOVES, where set, caps each repair.
if {[info exists ::env(TOP_GRT_REPAIR_MOVES)] && $::env(TOP_GRT_REPAIR_MOVES) ne ""
    && [info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    if {"-max_iterations" ni $args} {
      lappend args -max_iterations $::env(TOP_GRT_REPAIR_MOVES)
    }
    uplevel 1 [list ::repair_timing_helper_stock {*}$args]
  }
}
