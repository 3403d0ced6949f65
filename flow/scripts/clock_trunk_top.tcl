# Own clock trunk along the strip, before the tree builder
#
# Given clk_core alone, the tree builder clocked the top's registers through
# 26 buffers, at about 1,035 ps (median) and from 104 to 1,122 ps (run
# mgu_top_route_04): one tree over a strip of 1,617 x 270 um, with buffers
# every 40 to 50 um. Here the strip gets a balanced binary trunk first: a
# root buffer at the clock port at the middle of the south edge and a
# riser up to the trunk's height, then
# four levels of branches along the strip, each branch of one length at
# its level and repeated every 101 um at most, ending in sixteen taps at
# x = (2j + 1) W / 32. Level three's buffers stand below the slices' centres
# (x = (2m + 1) W / 16), where the slice clock pins are hung later. Every
# clk_core sink (register clock pins and clock-gate clock pins; the slice
# pins are off by now) moves to the tap of its sixteenth of the strip, and
# the tree builder then builds one tree under each tap net, and the tree of
# clk_fabric, from CTS_ARGS with -clk_nets (ORFS's cts.tcl reads CTS_ARGS
# after this hook).
#
# The trunk's cells are named clk_trunk_* and kept from repair
# (cts_top.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findNet clk_core]
if {$root eq "NULL"} {
  error "clock_trunk_top: no clk_core net"
}
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set big [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
if {$big eq "NULL" || $tap_master eq "NULL"} {
  error "clock_trunk_top: no BUFx24_ASAP7_75t_L or BUFx16f_ASAP7_75t_L"
}
set levels 4
set taps [expr {1 << $levels}]
set max_segment [expr {int(101.1 * $dbu)}]

# the sinks, by sixteenth of the strip
set sinks {}
set ys {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend sinks [list $iterm $x]
  lappend ys $y
}
if {[llength $sinks] < 1000} {
  error "clock_trunk_top: only [llength $sinks] sinks on clk_core"
}
# The trunk runs at the sinks' median height, kept below the slices.
set ys [lsort -integer $ys]
set trunk_y [lindex $ys [expr {[llength $ys] / 2}]]
set slice_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set south [[$inst getBBox] yMin]
    if {$slice_south eq "" || $south < $slice_south} {
      set slice_south $south
    }
  }
}
if {$slice_south ne "" && $trunk_y > $slice_south - int(8 * $dbu)} {
  set trunk_y [expr {$slice_south - int(8 * $dbu)}]
}
puts [format "clock_trunk_top: %d sinks, trunk at y = %.1f um" [llength $sinks] [expr {$trunk_y / double($dbu)}]]

set ::clock_trunk_cells 0
proc ::trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "clock_trunk_top: could not create $name"
  }
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  incr ::clock_trunk_cells
  return $net
}

# the root, at the port, and a riser up to the trunk
# With the root at the trunk's height, the port's own driver took 125 ps
# over the 120 um up to it (run mgu_top_route_05, first tree), so the root
# now stands in the first rows above the port.
set port_x [expr {$width / 2}]
set port_y 0
foreach bterm [$root getBTerms] {
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [$box yMax]
}
set core [$block getCoreArea]
set root_y [expr {max($port_y, [$core yMin]) + int(1.0 * $dbu)}]
# All sinks leave the port's net first, so that it drives the root alone.
foreach entry $sinks {
  [lindex $entry 0] disconnect
}
set root_net [::trunk_buffer $big clk_trunk_root $port_x $root_y $root]
set root_net [::trunk_buffer $big clk_trunk_riser $port_x $trunk_y $root_net]

# the branches, level by level
set nodes [list [list $port_x $root_net]]
for {set level 1} {$level <= $levels} {incr level} {
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node x net
    foreach side {west east} {
      set target [expr {int($width * (2 * $index + 1) / double(1 << ($level + 1)))}]
      set length [expr {abs($target - $x)}]
      set repeats [expr {int(ceil($length / double($max_segment))) - 1}]
      set from $net
      for {set r 1} {$r <= $repeats} {incr r} {
        set rx [expr {$x + ($target - $x) * $r / ($repeats + 1)}]
        set from [::trunk_buffer $big clk_trunk_l${level}_${index}_r$r $rx $trunk_y $from]
      }
      set master [expr {$level == $levels ? $tap_master : $big}]
      set name [expr {$level == $levels ? "clk_trunk_tap_$index" : "clk_trunk_l${level}_$index"}]
      lappend next [list $target [::trunk_buffer $master $name $target $trunk_y $from]]
      incr index
    }
  }
  set nodes $next
}

# the sinks on their taps
set counts [lrepeat $taps 0]
foreach entry $sinks {
  lassign $entry iterm x
  set tap [expr {min($taps - 1, max(0, int($x * $taps / double($width))))}]
  $iterm connect [lindex [lindex $nodes $tap] 1]
  lset counts $tap [expr {[lindex $counts $tap] + 1}]
}
puts "clock_trunk_top: $::clock_trunk_cells trunk buffers; sinks per tap: $counts"

# The tree builder builds under each tap, and clk_fabric's tree
set ::clock_trunk_nets {}
foreach node $nodes {
  lappend ::clock_trunk_nets [[lindex $node 1] getName]
}
set fabric [$block findNet clk_fabric]
if {$fabric eq "NULL"} {
  error "clock_trunk_top: no clk_fabric net"
}
lappend ::clock_trunk_nets clk_fabric
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_trunk_nets}"
puts "clock_trunk_top: CTS_ARGS $::env(CTS_ARGS)"
