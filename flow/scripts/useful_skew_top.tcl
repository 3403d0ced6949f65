# Delay the clocks of capture registers on failing setup paths
#
# Sign-off's second-worst setup miss on fp9r2 was the list tree's east hop,
# u_lin_tree/root_data[70] to g_branch[3].copy_data[70] (-34.1 ps at SS,
# run mgu_top_repair_03): 585 ps of repeated wire, launched under tap 7 at
# 953 ps (late) and captured under tap 13 at 747 ps (late), so the capture
# clock came about 120 ps before the launch clock at nominal. Sizing had
# nothing left to give there. For each endpoint that misses setup by more
# than TOP_SKEW_MIN_PS, at a register that is not a port register (the port
# alignment keeps those) and not in a slice, the register
# is delayed by a buffer on its leaf net if every path that it launches has
# setup slack over twice the buffer's delay and its own data pin has hold
# slack over the buffer's delay plus 5 ps. Registers on one leaf net share
# a buffer. A clock gate whose enable misses setup is delayed the same way,
# with every register below it, under the conditions of gate_wanted below.
# Up to TOP_SKEW_ROUNDS rounds, each timed again. Needs timing
# with parasitics; adds buffers named delaybuf_skew_* and appends the nets
# it changes to ::port_align_dirty_nets. ::port_align::pin_of, when the
# port alignment ran, names the port registers.

namespace eval ::useful_skew {
  variable block [ord::get_db_block]
  variable rounds [expr {[info exists ::env(TOP_SKEW_ROUNDS)] ? $::env(TOP_SKEW_ROUNDS) : 3}]
  variable min_ps [expr {[info exists ::env(TOP_SKEW_MIN_PS)] ? $::env(TOP_SKEW_MIN_PS) : 5.0}]
  variable delay_cell BUFx4_ASAP7_75t_L
  variable added 0
  # why the last gate or register was not taken, and counts by reason
  variable why ""
  variable refused [dict create]

  proc iterm_named {inst name} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $name} {
        return $iterm
      }
    }
    return NULL
  }

  # the registers' instances under a gate's output, through buffers and
  # further gates, or "" if a port register, a slice or a macro is among them
  proc gate_registers {inst} {
    set found {}
    set nets [list [[iterm_named $inst GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          return ""
        }
        set mname [$master getName]
        if {[string match BUF* $mname] || [string match ICG* $mname]} {
          set out [iterm_named $load [expr {[string match ICG* $mname] ? "GCLK" : "Y"}]]
          if {$out ne "NULL"} {
            lappend nets [$out getNet]
          }
          continue
        }
        set clock_name "[$load getName]/[[$iterm getMTerm] getName]"
        if {[info exists ::port_align::pin_of($clock_name)]} {
          return ""
        }
        lappend found $load
      }
    }
    return $found
  }

  # A gate whose enable misses setup is delayed with its registers (the
  # result lanes' gates on fp9r5 took res_tready, whose budget counts from
  # the mean register, about 166 ps before that register, and missed the
  # enable's setup by 33.9 ps on the resizer's estimates) if none of its
  # registers is a port register, every path that they launch has setup
  # slack over twice the delay, their inputs (scan inputs aside) and the
  # enable have hold slack over the delay plus 5 ps.
  proc gate_wanted {inst ena delay_est} {
    variable why
    set hold [get_property $ena slack_min]
    if {[string is double -strict $hold] && $hold < $delay_est + 5.0} {
      set why [format "enable hold slack %.1f ps" $hold]
      return 0
    }
    set registers [gate_registers $inst]
    if {![llength $registers]} {
      set why "a port register, slice or macro below it"
      return 0
    }
    foreach reg $registers {
      foreach candidate [$reg getITerms] {
        if {[$candidate getNet] eq "NULL" || [[$candidate getNet] isSpecial]} continue
        set mterm [[$candidate getMTerm] getName]
        if {$mterm eq "CLK"} continue
        set pin [get_pins "[$reg getName]/$mterm"]
        if {[$candidate isOutputSignal]} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack] && $slack < 2 * $delay_est} {
            set why [format "launch setup slack %.1f ps at %s" $slack [get_full_name $pin]]
            return 0
          }
        } elseif {[$candidate isInputSignal]} {
          # A scan input's hold is left to the hold repair that follows:
          # its buffers cost only the shift mode's setup, at a 10 ns clock.
          # On fp9r7 every result-lane gate was refused on SI hold slack of
          # 14.7 to 16.8 ps alone.
          if {$mterm eq "SI"} continue
          set slack [get_property $pin slack_min]
          if {[string is double -strict $slack] && $slack < $delay_est + 5.0} {
            set why [format "input hold slack %.1f ps at %s" $slack [get_full_name $pin]]
            return 0
          }
        }
      }
    }
    return 1
  }

  proc run {} {
    variable block
    variable rounds
    variable min_ps
    variable delay_cell
    variable added
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
      # the failing endpoints, worst first
      # The path objects are freed by the next timing query, so their
      # endpoints are taken out first.
      set ends [lmap path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {-$min_ps}]] {get_property $path endpoint}]
      set groups [dict create]
      set looked 0
      set gates 0
      set delay_est 25.0
      foreach end $ends {
        set iterm [sta::sta_to_db_pin $end]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
          if {[gate_wanted $inst $end $delay_est]} {
            set clock_iterm [iterm_named $inst CLK]
            if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
              dict lappend groups [[$clock_iterm getNet] getName] "[$inst getName]/CLK"
              incr gates
            }
          } else {
            puts [format "useful_skew: gate %s (enable slack %.1f ps) not delayed: %s" \
              [$inst getName] [get_property $end slack_max] $::useful_skew::why]
          }
          continue
        }
        incr looked
        # its clock pin and leaf net
        set clock_iterm NULL
        foreach candidate [$inst getITerms] {
          if {[[$candidate getMTerm] getName] eq "CLK"} {
            set clock_iterm $candidate
          }
        }
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set clock_name "[$inst getName]/CLK"
        if {[info exists ::port_align::pin_of($clock_name)]} {
          dict incr ::useful_skew::refused "port register"
          continue
        }
        # launches: every output pin's setup slack
        set ok 1
        foreach candidate [$inst getITerms] {
          if {![$candidate isOutputSignal] || [$candidate getNet] eq "NULL"} continue
          set out [get_pins "[$inst getName]/[[$candidate getMTerm] getName]"]
          set slack [get_property $out slack_max]
          if {[string is double -strict $slack] && $slack < 2 * $delay_est} {
            set ok 0
          }
        }
        if {!$ok} {
          dict incr ::useful_skew::refused "launch setup slack under twice the delay"
          continue
        }
        set hold [get_property $end slack_min]
        if {[string is double -strict $hold] && $hold < $delay_est + 5.0} {
          dict incr ::useful_skew::refused "data hold slack under the delay and 5 ps"
          continue
        }
        dict lappend groups [[$clock_iterm getNet] getName] $clock_name
      }
      puts "useful_skew: round $round, [llength $ends] failing endpoints, $looked at registers, $gates clock gates, [dict size $groups] leaf groups to delay"
      if {[dict size $groups] == 0} break
      dict for {net_name names} $groups {
        set names [lsort -unique $names]
        set xs {}
        set ys {}
        set pins {}
        foreach name $names {
          set pin [get_pins $name]
          lappend pins $pin
          lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        insert_buffer -net $net_name -buffer_cell $delay_cell -load_pins $pins \
          -location [list $x $y] -buffer_name [::fresh_name delaybuf_skew_]
        lappend ::port_align_dirty_nets $net_name
        incr added
      }
      report_worst_slack -max -digits 1
    }
    puts "useful_skew: $added delay buffers added; registers not delayed, by reason (every round): $::useful_skew::refused"
  }
}

::useful_skew::run
