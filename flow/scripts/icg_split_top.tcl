# Split the top's clock gates by place
#
# Synthesis gives each enable one clock gate, however many registers it
# gates and however far apart they lie. The tree builder clocks a gate early
# by the latency of the tree below it, so a gate over registers spread along
# the strip is clocked hundreds of picoseconds early, and its enable misses
# setup by as much: after the tree of run mgu_top_route_02, the result
# assembly's gates' enables missed by up to 500 ps, and repair stopped at
# -281.6 ps. Each gate whose registers number more than the limit is cloned
# here, before the tree: its registers are split by place, in halves along
# the longer side, into groups of at most the limit, and each group gets a
# copy of the gate (same clock, enable and test enable) at its centre. The
# gates' logic is unchanged, and the legalizer after the tree places the
# copies.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# An ICGx5 over 32 registers within 40 um drove them at up to 76.8 ps at
# SS on placement parasitics (u_result lane buffers, first tree of trial
# fp8), so a group holds at most 20.
set limit [expr {[info exists ::env(TOP_ICG_SPLIT)] ? $::env(TOP_ICG_SPLIT) : 20}]
# A group is split further while its registers span more than this (width
# plus height, um). With the count alone, 692 gated leaf nets of run
# mgu_top_route_09 stayed over 45 ps of slew at SS, up to 197.1 ps in
# u_fill_dist, where a group of fewer than 32 registers lay hundreds of
# microns apart.
set span_limit [expr {[info exists ::env(TOP_ICG_SPAN)] ? $::env(TOP_ICG_SPAN) : 40.0}]
set ::icg_span_dbu [expr {$span_limit * $dbu}]

proc ::icg_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::icg_split {items limit} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $::icg_span_dbu)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::icg_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::icg_split [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set split 0
set copies 0
set largest 0
foreach gate $gates {
  set master [$gate getMaster]
  set out [$gate findITerm GCLK]
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [::icg_center $iterm] x y
    lappend items [list $iterm $x $y]
  }
  set largest [expr {max($largest, [llength $items])}]
  set groups [::icg_split $items $limit]
  if {[llength $groups] == 1} continue
  set index 0
  foreach group $groups {
    set sum_x [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]
    set sum_y [::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]
    set cx [expr {int($sum_x / [llength $group])}]
    set cy [expr {int($sum_y / [llength $group])}]
    if {$index == 0} {
      # the gate itself keeps the first group and moves to its centre
      set target $gate
    } else {
      set name "[$gate getName]_split$index"
      set target [odb::dbInst_create $block $master $name]
      if {$target eq "NULL"} {
        error "icg_split_top: could not create $name"
      }
      foreach pin {CLK ENA SE} {
        set from [[$gate findITerm $pin] getNet]
        if {$from ne "NULL"} {
          [$target findITerm $pin] connect $from
        }
      }
      set gclk [odb::dbNet_create $block "[$net getName]_split$index"]
      $gclk setSigType CLOCK
      [$target findITerm GCLK] connect $gclk
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $gclk
      }
      incr copies
    }
    $target setLocation $cx $cy
    $target setPlacementStatus PLACED
    incr index
  }
  incr split
}
puts "icg_split_top: [llength $gates] clock gates, the largest over $largest registers; $split split into groups of at most $limit spanning at most $span_limit um, $copies copies added"

# Size each gate by its registers
# An ICGx1 over 16 registers gave its clock a slew of 174 ps and a delay of
# 86 ps at SS (run mgu_top_route_06), and the tree builder balances the
# gate's clock pin, not its registers, so its enable lost that delay too.
# Repair leaves clock gates alone (DONT_USE_CELLS), so they are sized here.
set sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= 4} {
    set size ICGx2
  } elseif {$loads <= 10} {
    set size ICGx3
  } elseif {$loads <= 20} {
    set size ICGx4
  } else {
    set size ICGx5
  }
  set flavour [lindex [split [$master getName] _] end]
  set bigger [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
  if {$bigger eq "NULL"} {
    error "icg_split_top: no ${size}_ASAP7_75t_$flavour"
  }
  if {$bigger ne $master} {
    $inst swapMaster $bigger
    incr sized
  }
}
puts "icg_split_top: $sized clock gates sized up by their registers"
