# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Place the cells first when the pins were fixed
# The flow skips its placement without pins once every pin is placed, and the
# chains need cell locations.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan_stitch: placing $unplaced cells without their pins"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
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

# Group scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_total 0
dict for {root flops} $domains {
  incr flop_total [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Share the chains among the domains by flop count
set shares [dict create]
set given 0
dict for {root flops} $domains {
  set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $flop_total)))}]
  dict set shares $root $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {root flops} $domains {llength $flops}]] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# Order each chain
# A domain is cut into horizontal bands of equal flop count, one a chain, and
# each band is walked west to east in 5 um columns, up and down in turn, so that
# a chain runs from the west end (scan_in) to the east end (scan_out).
set column [ord::microns_to_dbu 5.0]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
set chains {}
dict for {root flops} $domains {
  set count [dict get $shares $root]
  set by_height [lsort -integer -index 2 $flops]
  set size [expr {int(ceil(double([llength $by_height]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_height [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set slot [expr {$x / $column}]
      set rank [expr {$slot % 2 ? -$y : $y}]
      lappend keyed [list $inst $slot $rank]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }

    # Keep a synchronizer's first stage off the chain end
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [string match $sync_pattern [[lindex $ordered $last] getName]]} {
      incr last -1
    }
    if {[string match $sync_pattern [[lindex $ordered $last] getName]]} {
      error "scan_stitch: chain [llength $chains] holds only synchronizer stages"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    lappend chains [list $root $ordered]
  }
}

# Find or make the net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop's output
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] root ordered
  set source [port_net $block scan_in\[$index\]]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [output_net $block $inst]
  }

  # Drive scan_out from the last flop
  # The RTL ties the scan outputs low. The tie cell goes once the port is moved.
  set out [$block findBTerm scan_out\[$index\]]
  if {$out eq "NULL"} {
    error "scan_stitch: the design has no port scan_out\[$index\]"
  }
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $out connect $source
  puts $report "chain $index domain $root flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
}
close $report
puts "scan_stitch: $flop_total flops in [llength $chains] chains"
