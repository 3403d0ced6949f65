# Broadcast copies beside their slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::copies_fixed {}

# Find the slice row
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice_$index]
  if {$inst eq "NULL"} {
    error "place_copies_top: no u_slice_$index"
  }
  lappend slices [$inst getBBox]
}
set slice_bottom [[lindex $slices 0] yMin]
set slice_top [[lindex $slices 0] yMax]
set strip_middle [expr {([[lindex $slices 0] xMin] + [[lindex $slices 7] xMax]) / 2}]

proc ::copies_centre {slices indices} {
  set west [[lindex $slices [lindex $indices 0]] xMin]
  set east [[lindex $slices [lindex $indices end]] xMax]
  return [expr {($west + $east) / 2}]
}

# Fix a register and the inverter or buffer behind its output at one place
# Global placement then builds the wires around them, and the hook after it
# frees them for legalization.
proc ::copies_put {inst x y} {
  # A register that drives several pins (a lane's keep bits) stays at the first.
  if {[$inst getPlacementStatus] eq "FIRM"} {
    return
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::copies_fixed $inst
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set follower [$load getInst]
      if {![$load isInputSignal] || $follower eq $inst} continue
      if {[regexp {^(INV|BUF)} [[$follower getMaster] getName]]} {
        if {[$follower getPlacementStatus] eq "FIRM"} continue
        $follower setLocation [expr {$x + round(0.9 * [ord::microns_to_dbu 1])}] $y
        $follower setPlacementStatus FIRM
        lappend ::copies_fixed $follower
      }
    }
  }
}

# Spread a group's cells over a box, row by row
# Detail placement legalizes them later, so the grid only keeps them apart.
proc ::copies_spread {block pattern centre half bottom top} {
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "place_copies_top: no cell matches $pattern"
  }
  set pitch_x [expr {round(1.62 * $dbu)}]
  set pitch_y [expr {round(0.54 * $dbu)}]
  set x [expr {$centre - $half}]
  set y $bottom
  foreach inst $members {
    if {$x > $centre + $half} {
      set x [expr {$centre - $half}]
      incr y $pitch_y
    }
    if {$y > $top} {
      error "place_copies_top: $pattern does not fit in its box"
    }
    ::copies_put $inst $x $y
    incr x $pitch_x
  }
  puts [format "place_copies_top: %d cells of %s within %.0f um of x = %.1f um" \
    [llength $members] $pattern [expr {double($half) / $dbu}] [expr {double($centre) / $dbu}]]
}

# Place the list broadcast north of the slices
set half_copy [expr {round(90 * $dbu)}]
set half_root [expr {round(60 * $dbu)}]
set north [expr {$slice_top + round(2 * $dbu)}]
set north_top [expr {$slice_top + round(14 * $dbu)}]
::copies_spread $block {^u_lin_tree/root_} $strip_middle $half_root $north $north_top
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [::copies_centre $slices [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  ::copies_spread $block "^u_lin_tree/g_branch\\\\?\\\[$pair\\\\?\\\]\\.copy_" $centre $half_copy $north $north_top
}

# Place the configuration and fill copies south of the slices
set config_bottom [expr {$slice_bottom - round(13 * $dbu)}]
set config_top [expr {$slice_bottom - round(3 * $dbu)}]
set fill_bottom [expr {$slice_bottom - round(28 * $dbu)}]
set fill_top [expr {$slice_bottom - round(15 * $dbu)}]
::copies_spread $block {^u_config_tree/root_} $strip_middle $half_root $config_bottom $config_top
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [::copies_centre $slices [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  ::copies_spread $block "^u_config_tree/g_branch\\\\?\\\[$pair\\\\?\\\]\\.copy_" $centre $half_copy $config_bottom $config_top
}
for {set index 0} {$index < 8} {incr index} {
  set centre [::copies_centre $slices [list $index]]
  ::copies_spread $block "^g_slice_inputs\\\\?\\\[$index\\\\?\\\]\\.u_fill_tree/(g_branch|data_out|control_out)" $centre $half_copy $fill_bottom $fill_top
}

# Put each slice's fill root midway between the fill distributor and the
# slice's copies. The distributor sits by the fill pins in the western third,
# and a root left free lay a whole slice row from one of its ends (-191.2 ps
# in run mgu_top_place_04). The roots take a band of their own below the copies.
set fill_source [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 6}]
set root_bottom [expr {$slice_bottom - round(42 * $dbu)}]
set root_top [expr {$slice_bottom - round(31 * $dbu)}]
set half_fill_root [expr {round(40 * $dbu)}]
for {set index 0} {$index < 8} {incr index} {
  set centre [expr {([::copies_centre $slices [list $index]] + $fill_source) / 2}]
  ::copies_spread $block "^g_slice_inputs\\\\?\\\[$index\\\\?\\\]\\.u_fill_tree/root_" $centre $half_fill_root $root_bottom $root_top
}

# Put the core reset trunk at the middle of the strip and each slice's column
# copy in front of that slice's reset pin, so that no reset stage spans more
# than half the strip. Left free, the copy for slice 7 missed by 147.6 ps
# (run mgu_top_place_04).
::copies_spread $block {^u_core_reset/trunk_n} $strip_middle [expr {round(2 * $dbu)}] $config_bottom $config_top
set master [[$block findInst u_slice_0] getMaster]
set reset_x ""
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ne "rst_core_n"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set reset_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {$reset_x eq ""} {
  error "place_copies_top: the slice has no rst_core_n pin"
}
for {set index 0} {$index < 8} {incr index} {
  set copy ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_core_reset/column_rst_n\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
      set copy $inst
    }
  }
  if {$copy eq ""} {
    error "place_copies_top: no reset column copy for slice $index"
  }
  set slice_box [lindex $slices $index]
  ::copies_put $copy [expr {[$slice_box xMin] + $reset_x}] [expr {$config_top - round(0.54 * $dbu)}]
}
puts "place_copies_top: reset trunk at the middle, column copies at each slice's reset pin"

# Put each result register midway between its base and ECO pins
# The ECO revision moves the result pins one third of the strip east in the
# same order, so a register's midpoint lies a sixth of the strip east of its
# base pin. The register is found behind the port through inverters and
# buffers.
set die [$block getDieArea]
set sixth [expr {[$die dx] / 6}]
set moved 0
set gated {}
foreach bterm [$block getBTerms] {
  if {![regexp {^res_t(data|keep|last|valid)} [$bterm getName]]} continue
  set net [$bterm getNet]
  set register ""
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set register $driver
      break
    }
    if {![regexp {^(INV|BUF|HB)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$register eq ""} {
    lappend gated [$bterm getName]
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$block getCoreArea] yMin] + (($moved % 40) * round(0.54 * $dbu))}]
  ::copies_put $register [expr {$pin_x + $sixth}] $y
  incr moved
}
puts [format "place_copies_top: %d result registers moved %.1f um east of their pins" \
  $moved [expr {double($sixth) / $dbu}]]
if {[llength $gated]} {
  puts "place_copies_top: left in place, with logic before the pin: $gated"
}
if {$moved < 600} {
  error "place_copies_top: only $moved result registers found"
}

# Put each lane stage's valid register beside its lane of the bank
# The flag feeds the row flags' OR across the bank in the same cycle. Left
# to the placer, lane 0's flag lay halfway to its slice, 320 um west of its
# lane buffer, and the row flags missed by 86.3 ps (trial pt3).
set lane_y [expr {[[$block getCoreArea] yMin] + round(24 * $dbu)}]
for {set lane 0} {$lane < 8} {incr lane} {
  set sum 0
  for {set bit [expr {96 * $lane}]} {$bit < 96 * ($lane + 1)} {incr bit} {
    set box [[lindex [[$block findBTerm "res_tdata\[$bit\]"] getBPins] 0] getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set lane_x [expr {$sum / 96 + $sixth}]
  set flag ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_result/g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_stage/valid_out" [$inst getName]]} {
      set flag $inst
    }
  }
  if {$flag eq ""} {
    error "place_copies_top: no valid register in lane stage $lane"
  }
  ::copies_put $flag $lane_x $lane_y
}
puts [format "place_copies_top: lane stage valid registers at y = %.1f um beside their lanes" \
  [expr {double($lane_y) / $dbu}]]

# Hold each response allocator's return registers a third of the way from
# the middle of the strip to their slice. The allocators lie near the middle,
# and the placer drew allocator 7's returned data towards slice 7, 400 um
# from its select (-182.1 ps in trial pt3). The registers keep a cycle of
# their own for the rest of the way to the slice.
set return_bottom [expr {$slice_bottom - round(44 * $dbu)}]
set return_top [expr {$slice_bottom - round(34 * $dbu)}]
set half_return [expr {round(20 * $dbu)}]
for {set index 0} {$index < 8} {incr index} {
  set slice_centre [::copies_centre $slices [list $index]]
  set centre [expr {$strip_middle + ($slice_centre - $strip_middle) / 3}]
  ::copies_spread $block "^u_rsp_xbar/g_alloc\\\\?\\\[$index\\\\?\\\]\\.u_alloc/ret_" $centre $half_return $return_bottom $return_top
}

puts "place_copies_top: [llength $::copies_fixed] cells fixed for global placement"
