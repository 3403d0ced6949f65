# Top post-route repair
#
# The whole sign-off run of the routed top (run mgu_top_route_08) found
# 6,231 pins over the 320 ps slew limit at SS, most of them scan-flop SE
# pins in the response crossbar's slots, 2,276 clock pins over 60 ps at TT
# behind the clock gates, and hold misses on scan hops and list inputs
# (-77.2 ps SS, -84.1 ps FF). The flow repairs on placement parasitics only,
# and not after global routing. This stage reads the routed database with
# its extracted parasitics, sizes up slow clock leaves, repairs slew with a
# margin, then hold and setup, legalizes only the new and resized cells,
# reroutes only the nets whose pins changed, globally here and in detail in
# repair_route_top.tcl, which fills again and writes 6_1_fill.odb, from which
# the final report and the GDS follow (make top-repair).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_repair_input.odb 6_repair_input.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics for each corner, since with one read the
# fast corner keeps the slow one's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_repair_input.spef
}

set block [ord::get_db_block]
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 10}]
# Setup moves: on fp9, 300 moves reached -85.9 ps and 1,000 moves -72.3 ps
# by the resizer's count, in 5 and 18 minutes (run mgu_top_repair_02).
set setup_moves [expr {[info exists ::env(TOP_REPAIR_SETUP_MOVES)] ? $::env(TOP_REPAIR_SETUP_MOVES) : 1000}]

# what each cell is before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] dpl_reach_top.tcl]
source [file join [file dirname [info script]] buffer_remove_db.tcl]
remove_fillers

# Start the router's incremental mode before the edits, so that it gives
# guides to the nets whose wires are removed below (as in repair_slice.tcl).
# With -allow_congestion here as well, the incremental route of the first
# trial on run mgu_top_route_08 stopped with GRT-0703 (no segment reaches a
# pin); without it, the same edits routed.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Time the nets that the repair changes on placement estimates. The
# unchanged nets keep the extracted parasitics read above; without a
# source, the changed nets were timed with no wire at all (EST-0027), and on
# trial fp7 (run mgu_top_eco_01) the repair's own -3.1 ps of setup came out
# as -501.1 ps in sign-off's timing of the rerouted database.
# TOP_REPAIR_PARASITICS = none keeps that behaviour for comparison.
# The global router's incremental routes (global_routing) cannot serve:
# read back from the routed database's guides, a 50-pin net's route reached
# one pin, and repair_design stopped with RSZ-0074 (trial fp9, run
# mgu_top_route_10). So the changed nets are timed on placement estimates.
set parasitics_source [expr {[info exists ::env(TOP_REPAIR_PARASITICS)] ? $::env(TOP_REPAIR_PARASITICS) : "placement"}]
if {$parasitics_source ne "none"} {
  est::set_parasitics_src $parasitics_source
  puts "repair_top: changed nets timed on $parasitics_source parasitics"
}
source [file join [file dirname [info script]] upper_layers_top.tcl]
# Changed clock nets are estimated on M6, where the tree's router laid
# them: on fp9r2 a leaf net of tap 13 had 27 of its 29 um on M6 and M7, and
# the branch net clknet_3_1__leaf_clk_trunk_tap_7_out 185 of 190 um. The
# platform's clock estimate is the M1-heavy average (51 ohm/um against
# 11.9 on M6).
set_wire_rc -clock -layer M6

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -format end

# Join clock pins left on no net to the nearest leaf net (clock_sink_check.tcl)
source [file join [file dirname [info script]] clock_sink_check.tcl]

# Size up the slow clock leaves
# The tree's cells are kept from repair by do-not-touch, which also stops
# replace_cell, so it is lifted for this step alone. SS slews lie above
# TT's, so the value is the sign-off limit at TT less a margin. As after
# the tree (cts_top.tcl), only clock gates and leaf buffers are sized, so
# that the trunk's balance holds.
# Kept by name, since the port alignment below may remove some of them.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept [$inst getName]
  }
}
set ::clock_leaf_drivers 1
# One round only, since a second would need the wires estimated from
# placement, which would replace the extracted parasitics.
set ::clock_leaf_rounds 1
proc ::clock_leaf_driver_wanted {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_leaf_* [$inst getName]]}]
}
set ::env(SLICE_CLOCK_SLEW_PS) [expr {[info exists ::env(TOP_REPAIR_CLOCK_SLEW_PS)] ? $::env(TOP_REPAIR_CLOCK_SLEW_PS) : 55.0}]
source [file join [file dirname [info script]] clock_leaf_size.tcl]

# Split the clock leaves that stay slow (clock_leaf_split.tcl)
# TOP_REPAIR_CLOCK_SPLIT = 0 leaves it out.
if {![info exists ::env(TOP_REPAIR_CLOCK_SPLIT)] || $::env(TOP_REPAIR_CLOCK_SPLIT) != 0} {
  source [file join [file dirname [info script]] clock_leaf_split.tcl]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_split_* [$inst getName]] || [string match clkcopy_split_* [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
}

# Route slow clock nets again
# On fp9r5 the branch net clknet_3_1__leaf_clk_trunk_tap_7_out, which the
# port alignment had made dirty by hanging three list-input gates on it,
# came back from the repair's incremental route with 174 um on M4 and
# 153 um on M5 and a detour 76 um east, where the tree's route had laid
# 151 um on M7 and 34 um on M6: 538.8 ps of slew at its far sinks (the
# flow's SS parasitics), against under 60 ps before. A clock net whose
# slowest sink is over TOP_REPAIR_CLOCK_REROUTE_PS (100 ps) at SS, and
# whose driver is a clock buffer or gate, is made dirty for the router
# (one load taken off and put back) and unrouted, and is estimated on M6
# until it is routed again. TOP_REPAIR_CLOCK_REROUTE_PS = 0 leaves it out.
set reroute_ps [expr {[info exists ::env(TOP_REPAIR_CLOCK_REROUTE_PS)] ? $::env(TOP_REPAIR_CLOCK_REROUTE_PS) : 100.0}]
set ::clock_reroute_nets {}
if {$reroute_ps > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^(ICG|BUF)} [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set load ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
      set load $iterm
    }
    if {$worst <= $reroute_ps || $load eq ""} continue
    $load disconnect
    $load connect $net
    lappend ::clock_reroute_nets [$net getName]
    puts [format "repair_top: clock net %s at %.1f ps, routed again" [$net getName] $worst]
  }
  puts "repair_top: [llength $::clock_reroute_nets] clock nets over $reroute_ps ps to route again"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Route slow signal nets again on M4 to M7
# Sign-off's slew misses on fp9r2 and fp9r6 (64 and 58 pins at SS, run
# mgu_top_repair_05) are the same nets in every repair, such as net85993
# (wire86089, a BUFx8, to place48686 and six response-crossbar slot
# entries: 46 fF and 587 ps at SS). repair_design reads them over the limit
# (RSZ-0034) and leaves them: it buffers on a Steiner estimate, on which
# they are short, while the routed wire runs long on the lower layers. A
# signal net whose pins span TOP_REPAIR_SIGNAL_REROUTE_UM (50 um) or more
# and whose slowest load is over TOP_REPAIR_SIGNAL_REROUTE_PS (270 ps, the
# 320 ps limit less a margin) at SS is made dirty and unrouted, timed on
# placement estimates like the other changed nets, and typed as a clock
# net for the repair's global route, which gives it M4 to M7 as
# upper_layers_top.tcl does for long hops. TOP_REPAIR_SIGNAL_REROUTE_PS = 0
# leaves it out.
set signal_reroute_ps [expr {[info exists ::env(TOP_REPAIR_SIGNAL_REROUTE_PS)] ? $::env(TOP_REPAIR_SIGNAL_REROUTE_PS) : 270.0}]
set signal_reroute_um [expr {[info exists ::env(TOP_REPAIR_SIGNAL_REROUTE_UM)] ? $::env(TOP_REPAIR_SIGNAL_REROUTE_UM) : 50.0}]
set ::signal_reroute_nets {}
if {$signal_reroute_ps > 0} {
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    if {double([$box dx] + [$box dy]) / $dbu < $signal_reroute_um} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    set load ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
      set load $iterm
    }
    if {$worst <= $signal_reroute_ps || $load eq ""} continue
    $load disconnect
    $load connect $net
    lappend ::signal_reroute_nets [$net getName]
    if {[llength $::signal_reroute_nets] <= 20} {
      puts [format "repair_top: signal net %s at %.1f ps, routed again on M4 to M7" [$net getName] $worst]
    }
  }
  puts "repair_top: [llength $::signal_reroute_nets] signal nets over $signal_reroute_ps ps to route again on M4 to M7"
}

# Bring the port registers' clocks to the clock's mean, on the routed wires
# Sign-off measures the port registers against the mean of all the clock's
# registers, from which the port budgets count too. The alignment of the
# tree stage and of the first two repairs (port_skew_top.tcl) delayed the
# early port registers towards the latest ones, and left 1,250 of 1,712
# port registers late of that mean by more than 44.4 ps on fp9r2 (run
# mgu_top_repair_03). port_align_top.tcl aims them at the mean instead, as
# sign-off measures it, by removing earlier delay buffers, hanging late
# gates one level up the tree, copying mixed leaf cells, and delaying early
# groups; on fp9r2 with the changed nets estimated from placement it left
# the port registers within 29.9 ps of the mean (826.5 ps) at SS.
# TOP_REPAIR_PORT_SKEW = latest runs the older alignment instead, and
# TOP_REPAIR_PORT_SKEW = 0 neither.
set ::port_align_dirty_nets {}
set port_skew_mode [expr {[info exists ::env(TOP_REPAIR_PORT_SKEW)] ? $::env(TOP_REPAIR_PORT_SKEW) : "mean"}]
if {$port_skew_mode eq "mean"} {
  source [file join [file dirname [info script]] port_align_top.tcl]
  # Gates whose enables miss setup take a delay buffer from below to above
  # (gate_clock_shift.tcl); TOP_REPAIR_GATE_SHIFT = 0 leaves it out.
  if {![info exists ::env(TOP_REPAIR_GATE_SHIFT)] || $::env(TOP_REPAIR_GATE_SHIFT) != 0} {
    source [file join [file dirname [info script]] gate_clock_shift.tcl]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match delaybuf_porta_* $name] || [string match clkcopy_porta_* $name] || [string match delaybuf_gate_* $name]} {
      lappend kept $name
    }
  }
} elseif {$port_skew_mode eq "latest"} {
  set ::port_skew_keep_parasitics 1
  set ::port_skew_prefix delaybuf_portr_
  set ::port_skew_arrival max
  if {[info exists ::env(TOP_REPAIR_PORT_WINDOW_PS)]} {
    set ::port_skew_window_ps $::env(TOP_REPAIR_PORT_WINDOW_PS)
  }
  source [file join [file dirname [info script]] port_skew_top.tcl]
  foreach inst [$block getInsts] {
    if {[string match delaybuf_portr_* [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
} elseif {$port_skew_mode ne "0"} {
  error "repair_top: TOP_REPAIR_PORT_SKEW is mean, latest or 0, not $port_skew_mode"
}
# Capture registers of failing paths whose clocks come early take a delay
# buffer (useful_skew_top.tcl); TOP_REPAIR_USEFUL_SKEW = 0 leaves it out.
if {![info exists ::env(TOP_REPAIR_USEFUL_SKEW)] || $::env(TOP_REPAIR_USEFUL_SKEW) != 0} {
  source [file join [file dirname [info script]] useful_skew_top.tcl]
  foreach inst [$block getInsts] {
    if {[string match delaybuf_skew_* [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
}
# Result outputs' launching cells at their midpoint (result_launch_top.tcl);
# TOP_REPAIR_RESULT_PLACE = 1 runs it. Off by default since fp9r8: moved
# alone, res_tvalid's AND left a 277 um net to the output buffer at the
# pin that the repair did not buffer, and sign-off found res_tvalid 217.8 ps
# short of setup at SS (run mgu_top_repair_06), though result_pins.py
# passed.
set ::repair_moved_cells {}
if {[info exists ::env(TOP_REPAIR_RESULT_PLACE)] && $::env(TOP_REPAIR_RESULT_PLACE) == 1} {
  source [file join [file dirname [info script]] result_launch_top.tcl]
}
set gone 0
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  $inst setDoNotTouch 1
}
puts "repair_top: [expr {[llength $kept] - $gone}] clock and kept cells kept from repair, $gone of them removed by the alignment"

# Read the constraints again on the routed tree
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), and the SDC that the flow writes freezes the register
# chosen after the tree. On trial fp9r, sign-off chose another register and
# found list_tdest[3] missing hold into u_list_dist/skid_select by 60.5 ps
# at SS, where the repair had read -11.6 ps on the frozen one (run
# mgu_top_repair_03). The port alignment above moves the mean again. So
# the project's constraints are read again here, as sign-off reads them,
# before slew, hold and setup are repaired.
# After the alignment to the mean (port_align_top.tcl), this second reading
# stopped the session (fp9r4): OpenSTA aborted with ORD-2018 while seeding
# the input delays that count from a reference pin, once the constraints'
# earlier input delays with reference pins had been replaced, the use after
# free that sign-off's arrival script warns of. That alignment leaves the
# registers that are not port registers where they were, so the reference
# of the written constraints (a register near the mean) stays near it; the
# step then only reports where sign-off's choice and the kept reference lie.
# TOP_REPAIR_READ_SDC = 1 reads the constraints again all the same.
set read_again [expr {[info exists ::env(TOP_REPAIR_READ_SDC)] ? $::env(TOP_REPAIR_READ_SDC) : ($port_skew_mode ne "mean")}]
if {$read_again} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
} else {
  set chosen [at_mean_arrival clk_core]
  set chosen_pin [lindex $chosen end]
  set mean_slow [mean_clock_arrival clk_core slow]
  set mean_fast [mean_clock_arrival clk_core fast]
  puts [format "repair_top: mean clock arrival %.1f ps slow, %.1f ps fast; sign-off's reference would be %s" \
    $mean_slow $mean_fast [get_full_name $chosen_pin]]
  set written [open $::env(RESULTS_DIR)/6_repair_input.sdc]
  set text [read $written]
  close $written
  set pins [list chosen $chosen_pin]
  if {[regexp {clk_core\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]*)\}} $text -> kept_name]} {
    lappend pins "kept ($kept_name)" [get_pins $kept_name]
  } else {
    puts "repair_top: the written constraints name no reference pin for clk_core"
  }
  foreach {label pin} $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts [format "repair_top: %s reference at %.1f ps slow, %.1f ps fast" $label \
      [expr {[dict get $arrivals clk_core slow] * 1e12}] [expr {[dict get $arrivals clk_core fast] * 1e12}]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Size up the small repeaters of failing long hops
# Sign-off's worst setup path on fp9r (-89.2 ps, run mgu_top_repair_03) is
# the list tree's east hop, u_lin_tree root_data to g_branch[3].copy_data,
# through BUFx3 repeaters each driving 23 to 31 fF of routed wire at 89 to
# 143 ps a stage, while setup repair spent its moves on a clock-gate enable
# that it could not mend. Every BUFx2, BUFx3 or BUFx4 whose output slew is
# over TOP_REPAIR_HOP_SLEW_PS at SS and whose setup slack is negative is
# replaced by a BUFx6f of the same threshold voltage, before the resizer
# runs. TOP_REPAIR_HOP_SLEW_PS = 0 leaves it out.
set hop_slew [expr {[info exists ::env(TOP_REPAIR_HOP_SLEW_PS)] ? $::env(TOP_REPAIR_HOP_SLEW_PS) : 60.0}]
if {$hop_slew > 0} {
  set hop_sized 0
  set hop_candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[234]_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
    set pin [get_pins -quiet "[$inst getName]/Y"]
    if {![llength $pin]} {
      error "repair_top: no output pin on [$inst getName]"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    if {[get_property $pin slew_max] <= $hop_slew} continue
    lappend hop_candidates [list [$inst getName] BUFx6f_ASAP7_75t_$flavour]
  }
  foreach candidate $hop_candidates {
    lassign $candidate name larger
    replace_cell $name $larger
    incr hop_sized
  }
  puts "repair_top: $hop_sized repeaters on failing paths over $hop_slew ps of slew sized up to BUFx6f"
  report_worst_slack -max -digits 1
}

# Take back hold buffers that the aligned clocks no longer need
# Hold repair put hold buffers on the list inputs while their capture
# registers were clocked late of the reference (fp9r2: three HB4xp67 on
# list_tdata[235], 259 ps at SS of a path with 8.7 ps of setup slack, run
# mgu_top_repair_03). With the port registers at the mean, setup there
# falls by the alignment's gain and hold rises by its fast-corner share,
# and the timing repair below does not remove buffers. So every hold buffer
# (the resizer's hold* cells) whose setup slack is under
# TOP_REPAIR_HOLD_RECOVER_PS and whose hold slack exceeds its own slow-corner
# delay by 5 ps is removed, at most one on a net in a round, in up to four
# rounds that time again. The slow delay is the larger one, so the check is
# safe at every corner. TOP_REPAIR_HOLD_RECOVER_PS = 0 leaves it out.
source [file join [file dirname [info script]] buffer_remove_db.tcl]
set recover_ps [expr {[info exists ::env(TOP_REPAIR_HOLD_RECOVER_PS)] ? $::env(TOP_REPAIR_HOLD_RECOVER_PS) : 10.0}]
if {$recover_ps > 0} {
  set recovered 0
  for {set round 1} {$round <= 4} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} continue
      if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set in_pin ""
      set out_pin ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out_pin $iterm
        } elseif {[$iterm isInputSignal]} {
          set in_pin $iterm
        }
      }
      if {$in_pin eq "" || $out_pin eq "" || [$in_pin getNet] eq "NULL" || [$out_pin getNet] eq "NULL"} continue
      set y [get_pins "[$inst getName]/[[$out_pin getMTerm] getName]"]
      set a [get_pins "[$inst getName]/[[$in_pin getMTerm] getName]"]
      set setup [get_property $y slack_max]
      set hold [get_property $y slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
      if {$setup >= $recover_ps} continue
      set delay [expr {max([get_property $y arrival_max_rise] - [get_property $a arrival_max_rise], \
        [get_property $y arrival_max_fall] - [get_property $a arrival_max_fall])}]
      if {$hold - $delay <= 5.0} continue
      lappend candidates [list $setup [$inst getName] [[$in_pin getNet] getName] [[$out_pin getNet] getName]]
    }
    set chosen {}
    set touched [dict create]
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate setup name in_net out_net
      if {[dict exists $touched $in_net] || [dict exists $touched $out_net]} continue
      dict set touched $in_net 1
      dict set touched $out_net 1
      lappend chosen $name
    }
    puts "repair_top: hold buffer recovery round $round, [llength $candidates] candidates, [llength $chosen] removed"
    if {[llength $chosen] == 0} break
    foreach name $chosen {
      set survivor [::buffer_remove_db [$block findInst $name]]
      if {$survivor ne ""} {
        lappend ::port_align_dirty_nets $survivor
      }
    }
    incr recovered [llength $chosen]
  }
  puts "repair_top: $recovered hold buffers removed"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair slew, then hold, then setup within a bound
# On fp9r6 repair_design stopped with RSZ-3006 on nets whose loads include
# the enable or test-enable pin of a kept clock gate (ODB-1211: a buffer
# cannot go before a do-not-touch load), five such nets in five tries. The
# gates are released for this step alone: no clock-gate cell may be used
# (DONT_USE_CELLS), so the resizer cannot size them, and it leaves clock
# nets alone. Any other net on which it stops so is kept from the repair
# (set_dont_touch) and named, and the repair runs again, at most five times.
set released {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
}
puts "repair_top: [llength $released] kept clock gates released for the slew repair"
for {set tries 0} {1} {incr tries} {
  utl::teeStringBegin
  set failed [catch {repair_design -slew_margin $slew_margin -verbose} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$tries >= 5 || ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $output -> bad_net]} {
    error $message
  }
  set_dont_touch [get_nets $bad_net]
  puts "repair_top: repair_design stopped on $bad_net (a do-not-touch load); net kept from the repair, run again"
}
foreach inst $released {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin 0.005 -allow_setup_violations -verbose
# Setup repair keeps every buffer: removed in incremental mode, a buffer
# stopped the ECO revision's global route with GRT-0703 (eco/top_eco.tcl).
repair_timing -setup -skip_buffer_removal -max_iterations $setup_moves -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Hold again, now without giving setup away
# On fp9r2 the hold pass ended at +0.007 ps and the setup pass after it
# left -28.2 ps, and sign-off found the list inputs 33.5 ps short of hold at
# FF (run mgu_top_repair_03). A second hold pass that may not make setup
# worse takes back what it can.
repair_timing -hold -hold_margin 0.005 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize only the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
      || [lsearch -exact $::repair_moved_cells $name] >= 0} {
    lappend changed $inst
  }
}
puts "repair_top: [llength $changed] cells new, resized or moved"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
# and the clock nets whose pins the sink check, the leaf split and the alignment changed
if {![info exists ::clock_split_dirty_nets]} {
  set ::clock_split_dirty_nets {}
}
foreach name [concat $::clock_sink_fixed_nets $::clock_split_dirty_nets $::port_align_dirty_nets $::clock_reroute_nets $::signal_reroute_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "repair_top: $rerouted nets unrouted for rerouting"

# New long hops short of setup go on M4 to M7 (upper_layers_top.tcl).
set upper [upper_layers_mark]
# and the slow signal nets found above
foreach name $::signal_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  $net setSigType CLOCK
  lappend upper $net
}
# Resistance-aware as in the flow's global route (ENABLE_RESISTANCE_AWARE),
# which the repair's route had left out: the tree's route laid the clock
# nets on M6 and M7, the repair's on M4 and M5 (above).
set grt_args {-end_incremental -allow_congestion -congestion_iterations 2}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1} {
  lappend grt_args -resistance_aware
}
if {[catch {global_route {*}$grt_args} message]} {
  if {"-resistance_aware" ni $grt_args} {
    error $message
  }
  puts "repair_top: global_route with -resistance_aware stopped ($message); routing without it"
  global_route {*}[lrange $grt_args 0 end-1]
}
upper_layers_restore $upper

# The detailed route runs in a session of its own (repair_route_top.tcl),
# since this one holds both corners' parasitics: on trial fp7 of run
# mgu_top_route_09 the router reached 45 GB in its first iteration here,
# against 42 GB for the whole route in a session of its own. The guides
# stay in the database.
orfs_write_db $::env(RESULTS_DIR)/6_repair_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_repair_grt.sdc

# Judge the repair on the global route's wires
# The resizer's figures above time the changed nets on placement estimates.
# Once the database is written, every net is estimated from the global
# route (the unchanged ones from the guides kept in the database), which
# knows the layers the router gave the long hops, as a second reading
# before the detailed route. TOP_REPAIR_REPORT_GRT = 0 leaves it out.
if {![info exists ::env(TOP_REPAIR_REPORT_GRT)] || $::env(TOP_REPAIR_REPORT_GRT) != 0} {
  estimate_parasitics -global_routing
  puts "repair_top: on global-route parasitics"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
