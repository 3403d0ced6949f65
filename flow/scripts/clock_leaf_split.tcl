# Split slow clock leaves
#
# After the post-route repair of trial fp9 (run mgu_top_repair_03), 180 clock
# nets stayed over the repair's 55 ps at SS because their driver is already
# an ICGx5, the largest clock gate; the worst, under the request crossbar's
# allocator gates (u_req_xbar/g_alloc[*].u_alloc), reached 149.8 ps at SS,
# and sign-off's clock slew check found 133.2 ps at TT (60 allowed) at such
# a register (run mgu_top_route_10). The first version of this step buffered
# below ICGx5 gates whose nets it found typed CLOCK and over 65 ps; on fp9r2
# sign-off still found 35 pins over 60 ps at TT (92.2 ps), all under
# leaves that it had not chosen: a leaf buffer (clkbuf_4_11__f of tap 14,
# BUFx12) 93 um from its 21 registers in u_lin_tree's branch 3 copy, and
# gate-split nets that the netlist does not type CLOCK.
#
# Now every net whose sinks are all register clock pins and whose driver
# is a clock gate or a buffer is chosen when its slowest sink is over
# CLOCK_SPLIT_SLEW_PS at SS (57 ps, a little under the sign-off limit at TT,
# which lay 4% under SS on that net). Its sinks are split by place, in
# halves along the wider side, until each group has at most
# CLOCK_SPLIT_SINKS sinks, and in the default mode (CLOCK_SPLIT_MODE = copy)
# each group gets its own copy of the driver at the group's centre, on the
# driver's input nets; the driver itself then drives nothing and is
# removed. So the leaf keeps its depth, and a driver far from its
# registers moves to them. CLOCK_SPLIT_MODE = buffer keeps the first
# version: a buffer per group below ICGx5 gates only. The copies are named
# clkcopy_split_*, the buffers clkbuf_split_*, and the caller keeps them from
# repair with the rest of the tree and unroutes the nets named in
# ::clock_split_dirty_nets. Needs timing with parasitics.

set split_slew [expr {[info exists ::env(CLOCK_SPLIT_SLEW_PS)] ? $::env(CLOCK_SPLIT_SLEW_PS) : 57.0}]
set split_sinks [expr {[info exists ::env(CLOCK_SPLIT_SINKS)] ? $::env(CLOCK_SPLIT_SINKS) : 16}]
set split_cell [expr {[info exists ::env(CLOCK_SPLIT_CELL)] ? $::env(CLOCK_SPLIT_CELL) : "BUFx12_ASAP7_75t_L"}]
set split_mode [expr {[info exists ::env(CLOCK_SPLIT_MODE)] ? $::env(CLOCK_SPLIT_MODE) : "copy"}]
if {$split_mode ni {copy buffer}} {
  error "clock_leaf_split: CLOCK_SPLIT_MODE is copy or buffer, not $split_mode"
}
set largest_gate ICGx5_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_split_dirty_nets {}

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

# Branch nets of the tree too (CLOCK_SPLIT_BRANCH = 1): on the
# routed fp9r7 the branch net of tap 7 under clkbuf_3_1__f (BUFx12, 17
# loads, 92 fF) reached the list distributor's gate u_list_dist/_8972_ so
# slowly that the gate took 219.8 ps at SS, and its 19 port registers were
# 165 ps late of the mean (the repair's first reading on fp9r7, run
# mgu_top_repair_06). A net typed CLOCK whose loads are register clock pins
# or the clock inputs of clock buffers and gates is split the same way; the
# trunk (clk_trunk_*) is left alone.
# Off by default since fp9r8: split in groups of up to CLOCK_SPLIT_SINKS
# loads, the branch nets' copies kept most of the wire (clkcopy_split_232,
# 14 loads and 78 fF), and sign-off found hold misses of up to 211.1 ps at
# SS in the crossbars' allocators under them (run mgu_top_repair_06).
set split_branch [expr {[info exists ::env(CLOCK_SPLIT_BRANCH)] ? $::env(CLOCK_SPLIT_BRANCH) : 0}]

# the nets to split, chosen before any is changed
set chosen {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getBTerms]]} continue
  set branch_ok [expr {$split_branch && [$net getSigType] eq "CLOCK"}]
  set driver ""
  set sinks {}
  set worst 0.0
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    set clock_input [expr {$branch_ok && [[$iterm getMTerm] getName] in {A CLK}
      && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]}]
    if {![llength $pin] || !([get_property $pin is_register_clock] || $clock_input)} {
      set leaf 0
      break
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    set worst [expr {max($worst, $slew)}]
    lassign [$inst getLocation] x y
    lappend sinks [list $name $x $y]
  }
  if {!$leaf || $driver eq "" || $worst <= $split_slew} continue
  if {[llength $sinks] < 2} continue
  if {[string match clk_trunk_* [$driver getName]]} continue
  set master [[$driver getMaster] getName]
  if {$split_mode eq "buffer"} {
    if {$master ne $largest_gate} continue
  } elseif {![regexp {^(ICG|BUF)} $master]} {
    continue
  }
  lappend chosen [list [$net getName] [$driver getName] $worst $sinks]
}

# a copy of a cell on the same input nets, driving a new net
proc ::clock_split_copy {driver name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set copy_iterm [$inst findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $net
    } elseif {[$iterm getNet] ne "NULL"} {
      $copy_iterm connect [$iterm getNet]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set added 0
foreach item $chosen {
  lassign $item net_name driver_name worst sinks
  # Take the sinks again from the net: a chosen load buffer whose own net was
  # split before this one is gone, and its copies hang on this net.
  set net [$block findNet $net_name]
  set driver [$block findInst $driver_name]
  if {$net eq "NULL" || $driver eq "NULL"} {
    error "clock_leaf_split: $net_name or its driver $driver_name is gone"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  if {[llength $sinks] < 2} continue
  set groups [::split_groups $sinks $split_sinks]
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {$split_mode eq "copy"} {
      set copy_net [::clock_split_copy $driver [::fresh_name clkcopy_split_] [expr {int($x)}] [expr {int($y)}]]
      foreach sink $group {
        set name [lindex $sink 0]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend ::clock_split_dirty_nets [$copy_net getName]
    } else {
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
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name [::fresh_name clkbuf_split_]
    }
    incr added
  }
  if {$split_mode eq "copy"} {
    # the driver now drives nothing: its inputs feed the copies
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::clock_split_dirty_nets [[$iterm getNet] getName]
      }
    }
    set old_net [$block findNet $net_name]
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "clock_leaf_split: %s (%s) at %.1f ps, %d sinks in %d groups" $net_name $driver_name $worst [llength $sinks] [llength $groups]]
}
puts [format "clock_leaf_split: %d leaf nets over %.1f ps at SS, %d %s added" \
  [llength $chosen] $split_slew $added [expr {$split_mode eq "copy" ? "copies" : "buffers"}]]
