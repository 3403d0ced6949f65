# Size up the drivers of slow clock leaves, after the tree and before repair
#
# The first whole sign-off run of the routed slice (run mgu_slice_route_04)
# found 19 clock pins in the page bank at up to 75.8 ps against the 60 ps
# limit at TT. Here, on placement parasitics at SS, every clock net whose
# slowest sink is over SLICE_CLOCK_SLEW_PS gets the next larger buffer or
# clock gate, in rounds until none is over or its driver is the largest.
# Synthesis gives every gate as ICGx1, and the tree builder does not size
# them: two page-bank gates drove their nets at 81 and 130 ps at SS on
# placement parasitics (first try of run mgu_slice_route_05). SS slews lie
# above TT's and routed wires above the placement estimate, so the value
# stands below the sign-off limit by a margin that a routed run has to
# confirm.
set clock_slew_ps [expr {[info exists ::env(SLICE_CLOCK_SLEW_PS)] ? $::env(SLICE_CLOCK_SLEW_PS) : 55.0}]
set clock_chains [list \
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]
set block [ord::get_db_block]
set rounds [expr {[info exists ::clock_leaf_rounds] ? $::clock_leaf_rounds : 4}]
for {set round 1} {$round <= $rounds} {incr round} {
  set resized 0
  set over 0
  set worst_all 0.0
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
    if {$worst > $worst_all} {
      set worst_all $worst
    }
    if {$driver eq "" || $worst <= $clock_slew_ps} continue
    if {[info exists ::clock_leaf_drivers] && ![::clock_leaf_driver_wanted $driver]} continue
    incr over
    set master [[$driver getMaster] getName]
    set clock_sizes {}
    foreach chain $clock_chains {
      if {$master in $chain} {
        set clock_sizes $chain
      }
    }
    set position [lsearch -exact $clock_sizes $master]
    if {$position < 0 || $position == [llength $clock_sizes] - 1} {
      puts [format "clock_leaf_size: %s at %.1f ps, driver %s not sized" [$net getName] $worst $master]
      continue
    }
    set larger [lindex $clock_sizes [expr {$position + 1}]]
    replace_cell [$driver getName] $larger
    incr resized
  }
  puts [format "clock_leaf_size: round %d, worst clock sink %.1f ps, %d nets over %.1f ps, %d drivers sized up" \
    $round $worst_all $over $clock_slew_ps $resized]
  if {$resized == 0 || $round == $rounds} break
  estimate_parasitics -placement
}
