# After the clock tree

set block [ord::get_db_block]

# Find the leaf nets of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves [$net getName] [[$iterm getInst] getLocation]
    }
  }
}
if {![dict size $leaves]} {
  error "cts_slice: no buffered leaf in the register tree"
}

# Hang each SRAM clock pin on the nearest leaf
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  dict for {name location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm connect [$block findNet $best]
  puts "cts_slice: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $best"
}

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
