# Split the loads of slow clock leaves whose gate is already the largest
#
# After the post-route repair of trial fp9 (run mgu_top_repair_03), 180 clock
# nets stayed over the repair's 55 ps at SS because their driver is already
# an ICGx5, the largest clock gate; the worst, under the request crossbar's
# allocator gates (u_req_xbar/g_alloc[*].u_alloc), reached 149.8 ps at SS,
# and sign-off's clock slew check found 133.2 ps at TT (60 allowed) at such
# a register (run mgu_top_route_10). Each such net whose slowest sink is
# over CLOCK_SPLIT_SLEW_PS gets buffers below its gate: its sinks are split
# by place, in halves along the wider side, until each group has at most
# CLOCK_SPLIT_SINKS sinks, and each group gets a buffer at its centre.
# The buffers are named clkbuf_split_*, and the caller keeps them from
# repair with the rest of the tree. Needs timing with parasitics.

set split_slew [expr {[info exists ::env(CLOCK_SPLIT_SLEW_PS)] ? $::env(CLOCK_SPLIT_SLEW_PS) : 65.0}]
set split_sinks [expr {[info exists ::env(CLOCK_SPLIT_SINKS)] ? $::env(CLOCK_SPLIT_SINKS) : 16}]
set split_cell [expr {[info exists ::env(CLOCK_SPLIT_CELL)] ? $::env(CLOCK_SPLIT_CELL) : "BUFx12_ASAP7_75t_L"}]
set largest_gate ICGx5_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# split_groups: sinks as {name x y} lists, halved along the wider side
proc ::split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::split_groups [lrange $sorted $half end] $limit]]
}

# the nets to split, chosen before any is changed
set chosen {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    set worst [expr {max($worst, $slew)}]
    lassign [$inst getLocation] x y
    lappend sinks [list $name $x $y]
  }
  if {$driver eq "" || $worst <= $split_slew} continue
  if {[[$driver getMaster] getName] ne $largest_gate} continue
  if {[llength $sinks] < 2} continue
  lappend chosen [list [$net getName] $worst $sinks]
}

set added 0
foreach item $chosen {
  lassign $item net_name worst sinks
  set groups [::split_groups $sinks $split_sinks]
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    # One name at a time: a list of names handed to get_pins found none
    # (STA-0363), since its backslashed brackets were escaped again.
    set pins {}
    foreach sink $group {
      set pin [get_pins -quiet [lindex $sink 0]]
      if {![llength $pin]} {
        error "clock_leaf_split: no pin [lindex $sink 0]"
      }
      lappend pins $pin
    }
    insert_buffer -net $net_name -buffer_cell $split_cell -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_split_$added
    incr added
  }
  puts [format "clock_leaf_split: %s at %.1f ps, %d sinks in %d groups" $net_name $worst [llength $sinks] [llength $groups]]
}
puts [format "clock_leaf_split: %d nets over %.1f ps under %s, %d buffers added" \
  [llength $chosen] $split_slew $largest_gate $added]
