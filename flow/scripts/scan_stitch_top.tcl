# Unit top scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a net through port buffers to the pins that it feeds
proc sinks_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[sinks_through_buffers $out]
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Find the net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch_top: the design has no port $name"
  }
  return [$bterm getNet]
}

# Find the net on a slice pin
proc slice_net {block slice pin} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    error "scan_stitch_top: no instance $slice"
  }
  return [[$inst findITerm $pin] getNet]
}

# check the slice chains
# The RTL runs chain c through chain c of every slice in turn, so the links
# are only checked here.
for {set chain 0} {$chain < 8} {incr chain} {
  set links [list [list scan_in\[$chain\] [port_net $block scan_in\[$chain\]] u_slice_0/scan_in\[$chain\]]]
  for {set index 0} {$index < 7} {incr index} {
    lappend links [list u_slice_$index/scan_out\[$chain\] \
      [slice_net $block u_slice_$index scan_out\[$chain\]] u_slice_[expr {$index + 1}]/scan_in\[$chain\]]
  }
  lappend links [list u_slice_7/scan_out\[$chain\] [slice_net $block u_slice_7 scan_out\[$chain\]] scan_out\[$chain\]]
  foreach link $links {
    lassign $link from net to
    if {$net eq "NULL" || [lsearch -exact [sinks_through_buffers $net] $to] < 0} {
      error "scan_stitch_top: chain $chain does not run from $from to $to"
    }
  }
  puts "scan_stitch_top: chain $chain runs through u_slice_0 to u_slice_7"
}

# Trace a clock pin back to its port
# Clock gates and buffers pass the clock on, so a gated register belongs to
# the domain of the gate's own clock.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# group the top's scan flops by clock domain
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan_stitch_top: [$inst getName] is clocked from '$root', not clk_core or clk_fabric"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# find the slice row
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
    set row_bottom [$box yMin]
  }
  if {$row_top eq "" || [$box yMax] > $row_top} {
    set row_top [$box yMax]
  }
}
set row_middle [expr {($row_bottom + $row_top) / 2}]

# Order a band in 5 um columns from west to east, up and down in turn
proc serpentine {flops column} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    set rank [expr {$slot % 2 ? -$y : $y}]
    lappend keyed [list $inst $slot $rank]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Order a group of flops as one loop
# The loop runs east through the spine and returns west through the north
# channel, so it crosses the slice row once and ends at its west side, the
# side of the scan ports.
proc loop_order {flops row_middle column sync_pattern} {
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 2] < $row_middle} {
      lappend south $flop
    } else {
      lappend north $flop
    }
  }
  set ordered [concat [serpentine $south $column] [lreverse [serpentine $north $column]]]

  # Keep a synchronizer stage off the chain end
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [string match $sync_pattern [[lindex $ordered $last] getName]]} {
    incr last -1
  }
  if {[string match $sync_pattern [[lindex $ordered $last] getName]]} {
    return ""
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  return [list $ordered [llength $south] [llength $north]]
}

# Share the core flops among chains 0 to 8
# Chains 0 to 7 already hold eight slice chains each, so each takes only
# what brings it to an even share, and chain 8 takes the rest. The slice is
# an abstract here, so SCAN_SLICE_CHAIN_FLOPS gives its chain length. The
# default of 778 is the longest chain in the slice's stitch report (chain 7
# holds 776).
set slice_chain_flops [expr {[info exists ::env(SCAN_SLICE_CHAIN_FLOPS)] ? $::env(SCAN_SLICE_CHAIN_FLOPS) : 778}]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set core_count [llength $core_flops]
set share [expr {round(double($core_count + 64 * $slice_chain_flops) / 9)}]
set segment [expr {$share - 8 * $slice_chain_flops}]
if {$segment < 1 || 8 * $segment >= $core_count} {
  error "scan_stitch_top: $core_count core flops cannot bring the slice chains ($slice_chain_flops flops a slice) to an even share"
}
puts "scan_stitch_top: $core_count core flops, $segment on each of chains 0 to 7 and [expr {$core_count - 8 * $segment}] on chain 8, for about $share flops a chain"

# Cut the strip along x into one region a chain
# Chain 8 begins and ends at the west end, so it takes the western region.
# The others run back to the west end from u_slice_7 anyway, so their
# regions follow eastward in chain order.
set column [expr {5 * $dbu}]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
set regions [list 8 [expr {$core_count - 8 * $segment}]]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend regions $chain $segment
}
set chains {}
set first 0
foreach {chain count} $regions {
  set members [lrange $core_flops $first [expr {$first + $count - 1}]]
  incr first $count
  set order [loop_order $members $row_middle $column $sync_pattern]
  if {$order eq ""} {
    error "scan_stitch_top: the region of chain $chain holds only synchronizer stages"
  }
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  lappend chains [list $chain clk_core {*}$order $west $east]
}

# Order the fabric flops as chain 9
set fabric_flops [dict get $domains clk_fabric]
if {![llength $fabric_flops]} {
  error "scan_stitch_top: no scan flop on clk_fabric"
}
set order [loop_order $fabric_flops $row_middle $column $sync_pattern]
if {$order eq ""} {
  error "scan_stitch_top: the clk_fabric chain holds only synchronizer stages"
}
set fabric_x [lsort -integer [lmap flop $fabric_flops {lindex $flop 1}]]
lappend chains [list 9 clk_fabric {*}$order [lindex $fabric_x 0] [lindex $fabric_x end]]

# Find the net that feeds the chain from scan_in
# An input buffer from port buffering, where present, drives the chain.
proc chain_source {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        set out [odb::dbNet_create $block ${name}_buffered]
        [$inst findITerm Y] connect $out
      }
      return $out
    }
  }
  return $net
}

# Remove a tie cell that has nothing left to drive
proc drop_idle_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Drive scan_out from the chain end
# The RTL ties scan_out[9:8] low. The tie moves off the port, or off its
# output buffer where port buffering put one in.
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
        if {$tied ne "NULL"} {
          drop_idle_tie $tied
        }
        return
      }
    }
    $bterm disconnect
    drop_idle_tie $old
  }
  $bterm connect $net
}

# Link a list of flops from a net, QN to SI
proc stitch {block source ordered} {
  set length 0
  set previous ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set iterm [$inst findITerm QN]
    set source [$iterm getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName]_scan_qn]
      $iterm connect $source
    }
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [list $source $length]
}

# stitch the chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain root ordered south_count north_count west east
  if {$chain >= 8} {
    set source [chain_source $block scan_in\[$chain\]]
    lassign [stitch $block $source $ordered] tail length
    drive_scan_out $block scan_out\[$chain\] $tail
    set place "from scan_in\[$chain\]"
  } else {
    # Put the segment between u_slice_7 and scan_out: the slice pin gets a
    # net of its own, and the loads of its old net (the port or its buffer)
    # move to the segment's last flop.
    set slice_pin [[$block findInst u_slice_7] findITerm scan_out\[$chain\]]
    set old [$slice_pin getNet]
    $slice_pin disconnect
    set link [odb::dbNet_create $block scan_link_$chain]
    if {$link eq "NULL"} {
      error "scan_stitch_top: a net scan_link_$chain exists already"
    }
    $slice_pin connect $link
    lassign [stitch $block $link $ordered] tail length
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $tail
    }
    foreach bterm [$old getBTerms] {
      $bterm disconnect
      $bterm connect $tail
    }
    odb::dbNet_destroy $old
    set place "after u_slice_7"
  }
  set summary [format "chain %d domain %s top flops %d (spine %d, north channel %d) %s, x %.0f to %.0f um, length %.0f um, first %s last %s" \
    $chain $root [llength $ordered] $south_count $north_count $place \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($length) / $dbu}] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  puts $report $summary
  puts "scan_stitch_top: $summary"
}
close $report

# Gate every scan_out with scan_en
# The chains end along the strip and the pins sit at its west end. Held
# low outside shift, scan_out carries no functional path and stops toggling,
# so functional mode needs no budget for it.
set enable [port_net $block scan_en]
for {set chain 0} {$chain < 10} {incr chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  set tail [$bterm getNet]
  if {$tail eq "NULL"} {
    error "scan_stitch_top: scan_out\[$chain\] has no driver"
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "scan_stitch_top: no AND2x2_ASAP7_75t_L for scan_out\[$chain\]"
  }
  # Rename the chain's tail, which still carries the port's name: written
  # out, the port and that net then share one name, and the final netlist
  # of run mgu_top_route_07 read as a loop with two drivers on each of
  # scan_out[7:0].
  if {[$tail getName] eq [$bterm getName]} {
    $tail rename scan_out_tail_$chain
  }
  $bterm disconnect
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $enable
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  $bterm connect $gated
}
puts "scan_stitch_top: scan_out\[9:0\] gated by scan_en"
