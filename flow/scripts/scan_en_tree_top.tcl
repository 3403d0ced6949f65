# A buffer tree for scan_en
#
# repair_design left the 29,014 scan-flop pins of scan_en on one buffer
# (run mgu_top_route_02's resize stage), so the tree is built here: the loads
# are split by position, in halves along the longer side of their box, until
# no group holds more than the fanout of its level, and each group gets a
# buffer at its centre. The buffers of one level are the loads of the next,
# until the root drives at most eight. repair_design then mends the slew of
# the long upper nets. The net is timed for hold alone in the flow (a setup
# false path), so the tree is balanced only by its even fanout.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ::sen_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} into groups of at most $limit
proc ::sen_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::sen_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::sen_split [lrange $sorted $half end] $limit]]
}

set net [$block findNet $::scan_en_tree_net]
if {$net eq "NULL"} {
  error "scan_en_tree_top: no net $::scan_en_tree_net"
}
# fanout and buffer of each level, leaves first
set levels {{24 BUFx4_ASAP7_75t_L} {12 BUFx8_ASAP7_75t_L} {8 BUFx12f_ASAP7_75t_L} {8 BUFx12f_ASAP7_75t_L}}
set level 0
set added 0
foreach entry $levels {
  lassign $entry limit cell
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [::sen_center $iterm] x y
    lappend items [list $iterm $x $y]
  }
  if {[llength $items] <= 8} break
  set groups [::sen_split $items $limit]
  set count 0
  foreach group $groups {
    set pins [lmap item $group {
      set iterm [lindex $item 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set sum_x [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]
    set sum_y [::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]
    set cx [expr {$sum_x / double([llength $group]) / $dbu}]
    set cy [expr {$sum_y / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
      -buffer_name scan_en_l${level}_$count -net_name scan_en_l${level}_n$count
    incr count
  }
  puts "scan_en_tree_top: level $level, [llength $items] loads in $count groups of at most $limit, $cell"
  incr added $count
  incr level
}
set remaining [llength [$net getITerms]]
puts "scan_en_tree_top: $added buffers in $level levels, the root buffer drives [expr {$remaining - 1}]"
if {$remaining - 1 > 8} {
  error "scan_en_tree_top: the root still drives [expr {$remaining - 1}] loads"
}
