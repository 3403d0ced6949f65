# ECO cell bookkeeping

proc eco_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}}]
}

# registers and every cell that drives a clock net
proc eco_clock_cell {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# master and place of every standard cell, by name
proc eco_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[eco_standard_cell $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

# cells that are new, or differ from the record in master or place
proc eco_changed {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    if {![eco_standard_cell $inst]} continue
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    }
    lappend changed $inst
  }
  return $changed
}

# Legalize only the changed cells
# Every other placed cell is locked around detailed_placement, so that only
# the changed cells move.
proc eco_legalize {block changed displacement} {
  set names [dict create]
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count the change against the record, and stop above the allowed share or
# on any new or changed register or clock cell.
proc eco_count {label block before clock_cells limit} {
  set added 0
  set resized 0
  set moved 0
  set clock_changed {}
  set present [dict create]
  foreach inst [$block getInsts] {
    if {![eco_standard_cell $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      incr added
      if {[eco_clock_cell $inst]} {
        lappend clock_changed $name
      }
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
    if {[dict exists $clock_cells $name]} {
      lappend clock_changed $name
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set total [dict size $before]
  set share [expr {double($added + $resized + $moved) / $total}]
  puts [format "%s: %d added, %d resized, %d moved, %d removed of %d standard cells: %.2f%% changed, limit %.0f%%" \
    $label $added $resized $moved $removed $total [expr {100.0 * $share}] [expr {100.0 * $limit}]]
  if {[llength $clock_changed]} {
    error "$label: [llength $clock_changed] registers or clock cells new or changed, such as [lrange $clock_changed 0 4]"
  }
  if {$share > $limit} {
    error "$label: the ECO changes more than [format %.0f [expr {100.0 * $limit}]]% of the standard cells"
  }
  return $share
}

# Unroute every net of the changed cells, so that the router lays them again
proc eco_unroute {changed} {
  set unrouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  return $unrouted
}

# Hold every cell and net outside the given cells for repair, and return
# what was held so that it can be released.
proc eco_hold_outside {block scope} {
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $scope [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend cells $inst
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set open 0
    foreach iterm [$net getITerms] {
      if {[dict exists $scope [[$iterm getInst] getName]]} {
        set open 1
        break
      }
    }
    # A net into a clock gate is held too, since the gates are frozen with
    # the clock tree and were do-not-touch already: on trial fp9 setup
    # repair rebuffered the enable net of u_result/_6310__split1, one of the
    # gates split by place, and stopped with ODB-0370 (run mgu_top_route_10).
    if {$open} {
      foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set open 0
          break
        }
      }
    }
    if {!$open} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return [list $cells $nets]
}

proc eco_release {held} {
  lassign $held cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
