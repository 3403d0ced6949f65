# Slice post-route repair
#
# The first whole sign-off run of the routed slice (run mgu_slice_route_04)
# left two kinds of slew miss, both in the page bank: 11 to 23 data pins up
# to 341 ps against the 320 ps limit, and 19 clock pins up to 75.8 ps against
# 60 ps at TT. This stage reads the routed database with its parasitics,
# sizes up the drivers of the clock nets whose sinks are slow, repairs the
# data nets' slew with a margin, legalizes only the new and resized cells,
# reroutes only the nets whose pins changed, and fills again. It writes
# 6_1_fill.odb, from which the flow's final report and GDS follow
# (make slice-repair).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_repair_input.odb 6_repair_input.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_repair_input.spef

set block [ord::get_db_block]
set clock_slew_ps [expr {[info exists ::env(REPAIR_CLOCK_SLEW_PS)] ? $::env(REPAIR_CLOCK_SLEW_PS) : 55.0}]
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 10}]

# what each cell is before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# The global router starts its incremental mode before the edits, so that
# it gives guides to the nets whose wires are removed below. The first repair
# run (mgu_slice_eco_01) started it after the edits instead, and detailed
# routing then found 1,046 violations in its first iteration; that order is
# the first suspect, not a proven cause.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Clock nets whose slowest sink is over the limit at SS get the next larger
# buffer. SS slews lie above TT's, so the limit here is the sign-off limit at
# TT less a margin.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$driver eq "" || $worst <= $clock_slew_ps} continue
  set master [[$driver getMaster] getName]
  set position [lsearch -exact $clock_sizes $master]
  if {$position < 0 || $position == [llength $clock_sizes] - 1} {
    puts "repair_slice: clock net [$net getName] at [format %.1f $worst] ps, driver $master not sized"
    continue
  }
  set larger [lindex $clock_sizes [expr {$position + 1}]]
  replace_cell [$driver getName] $larger
  incr clock_resized
  puts "repair_slice: clock net [$net getName] at [format %.1f $worst] ps, [$driver getName] $master -> $larger"
}
puts "repair_slice: $clock_resized clock drivers sized up"

# data slew with a margin
repair_design -slew_margin $slew_margin -verbose

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "repair_slice: [llength $changed] cells new or resized"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the nets of every changed cell
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "repair_slice: $rerouted nets unrouted for rerouting"
if {$rerouted == 0 && [llength $changed] == 0} {
  puts "repair_slice: nothing to change"
}

global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_repair_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "repair_slice: $violations routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$violations > 0} {
  error "repair_slice: $violations routing violations left"
}
