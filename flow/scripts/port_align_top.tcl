# Bring the port registers' clocks to the clock's mean arrival (post-route)
#
# Sign-off's clock check measures each register on a port path (its clock
# arrival midway between early and late, at each corner) against the mean
# over all of the clock's registers, the same mean from which the port
# budgets count ([mean_clock_arrival clk_core], clock gates and the slices'
# pins aside), and allows 5% of the period, 44.4 ps. The alignment of the
# tree stage and of the first post-route repairs (port_skew_top.tcl) delayed
# the early port registers towards the latest of them instead. On fp9r2
# the port registers lay at 789.8 to 909.3 ps at SS, their own mean at
# 881.3 ps, while the mean of all 28,656 register clock pins was 829.5 ps:
# 1,250 of the 1,712 port registers were over 44.4 ps, all of them late
# (sign-off's clock checks, run mgu_top_repair_03). The list inputs' hold
# misses at FF (-33.5 ps) came from the same lateness: their capture
# registers were clocked about 77 ps at FF after the reference register
# from which the input delays count.
#
# This step measures as sign-off does, with the helpers of the constraints'
# own arrival script, at the slow corner, and then, in rounds that measure
# again:
#   - removes delay buffers of the earlier alignments (names with
#     delaybuf_port) above port registers that lie late, where every port
#     register below the buffer stays inside its band once the buffer's
#     delay is gone;
#   - hangs a late clock gate or leaf buffer, all of whose sinks are late
#     port registers, one level up the tree, on the input net of the buffer
#     that drives it, under the same condition, and only where the cell
#     stands within TOP_PORT_ALIGN_HANG_UM (20 um) of a pin of that net;
#   - delays early port registers by a buffer ahead of their group on their
#     leaf net, as port_skew_top.tcl does.
# The band depends on what the register serves. A register that captures
# inputs only is aimed between 15 ps before and 30 ps after the mean,
# since a later capture leaves the inputs more setup time and hold repair
# costs about twice its hold gain in setup; one that launches outputs only
# between 30 ps before and 15 ps after; one that does both within 20 ps.
#
# Needs timing with parasitics for both corners, the constraints, and the
# do-not-touch of the tree's cells lifted. Sets ::port_align_dirty_nets to
# the names of nets whose pins changed, for the caller to unroute; the
# buffers it adds are named ${::port_align_prefix}N (default
# delaybuf_porta_).

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] buffer_remove_db.tcl]

namespace eval ::port_align {
  variable block [ord::get_db_block]
  variable corner [expr {[info exists ::port_align_corner] ? $::port_align_corner : "slow"}]
  variable clock clk_core
  variable prefix [expr {[info exists ::port_align_prefix] ? $::port_align_prefix : "delaybuf_porta_"}]
  variable delay_cell BUFx4_ASAP7_75t_L
  variable rounds [expr {[info exists ::env(TOP_PORT_ALIGN_ROUNDS)] ? $::env(TOP_PORT_ALIGN_ROUNDS) : 8}]
  # bands in ps from the mean: {before after}
  variable band_in {15.0 30.0}
  variable band_out {30.0 15.0}
  variable band_both {20.0 20.0}
  variable dirty {}
  variable debug [expr {[info exists ::env(TOP_PORT_ALIGN_DEBUG)] ? $::env(TOP_PORT_ALIGN_DEBUG) : 0}]
  variable added 0
  variable removed 0
  variable hoisted 0
  variable copied 0
  # farthest a hung cell may stand from the nearest pin of its new net, um
  variable hang_limit_um [expr {[info exists ::env(TOP_PORT_ALIGN_HANG_UM)] ? $::env(TOP_PORT_ALIGN_HANG_UM) : 20.0}]
  variable refused 0

  # Manhattan distance in um from a cell to the nearest pin (instance
  # location, or block pin) of a net other than the cell's own
  proc hang_reach {inst net} {
    variable block
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set best 1e12
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
    return [expr {$best / double($dbu)}]
  }

  # clock arrival of a register clock pin at the corner, midway between
  # early and late, in ps, as sign-off measures it
  proc arrival {pin} {
    variable clock
    variable corner
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found $clock $corner]} {
      error "port_align: no arrival of $clock at [get_full_name $pin] at corner $corner"
    }
    return [expr {[dict get $found $clock $corner] * 1e12}]
  }

  proc mean {} {
    variable clock
    variable corner
    return [mean_clock_arrival $clock $corner]
  }

  proc is_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|ICG|HB|INV|CKINV)} $master]
  }

  # the input iterm of a clock cell (A or CLK)
  proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        return $iterm
      }
    }
    return NULL
  }

  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # register clock pins below a clock cell, through buffers and gates; a
  # sink that is not a register clock pin is returned as "other"
  proc sinks_below {inst} {
    set found {}
    set stack [list $inst]
    while {[llength $stack]} {
      set cell [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set out [output_iterm $cell]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_clock_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
          lappend stack $load
        } else {
          lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    return $found
  }

  # the port registers' clock pins, each with the directions of its ports
  proc port_registers {} {
    variable block
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set found [dict create]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in $sources || $name in {scan_en test_mode}} continue
      set term [$block findBTerm $name]
      if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} continue
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
      }
      foreach end $ends {
        if {[get_property $end is_port]} continue
        set inst [get_cells -of_objects $end]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} continue
        if {[string match ICG* [[$db_inst getMaster] getName]]} continue
        foreach pin [get_pins -of_objects $inst] {
          if {![get_property $pin is_register_clock]} continue
          # registers of the judged clock only (the fabric clock's are apart)
          set names [lmap c [get_property $pin clocks] {get_full_name $c}]
          if {$::port_align::clock ni $names} continue
          # keyed by the database's name, which has no escapes
          set iterm [sta::sta_to_db_pin $pin]
          set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set ::port_align::pin_of($key) $pin
          dict lappend found $key $direction
        }
      }
    }
    set registers [dict create]
    dict for {name directions} $found {
      set directions [lsort -unique $directions]
      if {[llength $directions] > 1} {
        dict set registers $name both
      } else {
        dict set registers $name [lindex $directions 0]
      }
    }
    return $registers
  }

  proc band {kind} {
    variable band_in
    variable band_out
    variable band_both
    switch $kind {
      input { return $band_in }
      output { return $band_out }
      default { return $band_both }
    }
  }

  # A database name as the timer's pattern takes it: the database keeps the
  # netlist's escapes (u_result/res_tdata\[640\]...), which the timer's
  # patterns read as literal brackets, so the name serves as it is.
  proc escaped {name} {
    return $name
  }

  # late delay of a clock cell's stage (input pin to output pin), in ps
  proc stage_delay {inst} {
    set in [input_iterm $inst]
    set out [output_iterm $inst]
    set a [get_pins [escaped "[$inst getName]/[[$in getMTerm] getName]"]]
    set y [get_pins [escaped "[$inst getName]/[[$out getMTerm] getName]"]]
    # arrival_max is the slow corner's late arrival (5% late derate)
    return [expr {([get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]) / 1.05}]
  }

  proc mark_dirty {net} {
    variable dirty
    if {$net ne "NULL"} {
      lappend dirty [$net getName]
    }
  }

  # a copy of a clock cell, on the same input nets, for the named sinks
  proc copy_cell {driver names} {
    variable block
    variable copied
    set dbu [$block getDbUnitsPerMicron]
    set copy_name [::fresh_name clkcopy_porta_]
    incr copied
    set inst [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set net [odb::dbNet_create $block "${copy_name}_out"]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      set copy_iterm [$inst findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $copy_iterm connect $net
      } elseif {[$iterm getNet] ne "NULL"} {
        $copy_iterm connect [$iterm getNet]
      }
    }
    mark_dirty [[input_iterm $driver] getNet]
    mark_dirty [[output_iterm $driver] getNet]
    set xs {}
    set ys {}
    foreach name $names {
      set iterm [sta::sta_to_db_pin $::port_align::pin_of($name)]
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    mark_dirty $net
  }

  proc run {} {
    variable block
    variable rounds
    variable prefix
    variable delay_cell
    variable added
    variable removed
    variable hoisted
    variable copied
    variable dirty
    set registers [port_registers]
    puts "port_align: [dict size $registers] port registers"
    if {[dict size $registers] == 0} {
      error "port_align: no port register found"
    }
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
      set m [mean]
      set arrivals [dict create]
      set worst 0.0
      set over 0
      dict for {name kind} $registers {
        set a [arrival $::port_align::pin_of($name)]
        dict set arrivals $name $a
        set worst [expr {max($worst, abs($a - $m))}]
        if {abs($a - $m) > 44.4} {
          incr over
        }
      }
      set late [dict create]
      set early [dict create]
      dict for {name a} $arrivals {
        lassign [band [dict get $registers $name]] before after
        if {$a > $m + $after} {
          dict set late $name [expr {$a - $m - $after}]
        } elseif {$a < $m - $before} {
          dict set early $name [expr {$m - $before - $a}]
        }
      }
      puts [format "port_align: round %d, mean %.1f ps, worst %.1f ps from it, %d over 44.4 ps, %d late and %d early of their band" \
        $round $m $worst $over [dict size $late] [dict size $early]]
      if {[dict size $late] == 0 && [dict size $early] == 0} break
      set changes 0

      # late: the clock cells above each late register, nearest first
      set local $arrivals
      set removals {}
      set hoists {}
      set seen [dict create]
      set mixed [dict create]
      set copies [dict create]
      set ranked {}
      dict for {name excess} $late {
        lappend ranked [list $excess $name]
      }
      foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set name [lindex $entry 1]
        set iterm [sta::sta_to_db_pin $::port_align::pin_of($name)]
        set net [$iterm getNet]
        set first 1
        # walk up: delay buffers first, then the first other clock cell
        while {$net ne "NULL"} {
          set driver ""
          foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
              set driver [$candidate getInst]
            }
          }
          if {$driver eq "" || ![is_clock_cell $driver]} break
          set driver_name [$driver getName]
          # A leaf buffer or gate that also clocks other registers gets a
          # copy on its own input net for its late port registers.
          if {$first && ![string match *delaybuf_port* $driver_name]} {
            if {![dict exists $mixed $driver_name]} {
              set all_ports 1
              foreach sink [sinks_below $driver] {
                if {![dict exists $registers $sink]} {
                  set all_ports 0
                  break
                }
              }
              dict set mixed $driver_name [expr {!$all_ports}]
            }
            if {[dict get $mixed $driver_name]} {
              dict lappend copies $driver_name $name
              break
            }
          }
          set first 0
          if {[dict exists $seen $driver_name]} break
          dict set seen $driver_name 1
          set below [sinks_below $driver]
          # every sink below must be a port register for the cell to move
          set ok 1
          foreach sink $below {
            if {![dict exists $registers $sink]} {
              set ok 0
              break
            }
          }
          if {$::port_align::debug > 0} {
            incr ::port_align::debug -1
            puts "port_align: debug $name: driver $driver_name, [llength $below] sinks below, all port registers $ok, e.g. [lindex $below 0] / $sink"
          }
          if {!$ok} break
          if {[string match *delaybuf_port* $driver_name]} {
            set gain [stage_delay $driver]
            set action remove
          } else {
            # one level up: the gain is the delay of the stage that drives it
            set in [input_iterm $driver]
            set parent ""
            foreach candidate [[$in getNet] getITerms] {
              if {[$candidate isOutputSignal]} {
                set parent [$candidate getInst]
              }
            }
            if {$parent eq "" || ![is_clock_cell $parent] || [string match ICG* [[$parent getMaster] getName]]} break
            set parent_in [input_iterm $parent]
            if {$parent_in eq "NULL" || [$parent_in getNet] eq "NULL"} break
            # Refuse a hang-up that would leave the cell far from every pin
            # of its new net: on fp9r5 three list-input gates hung 130 um
            # from their new branch net's pins, whose reroute then took
            # 538.8 ps of clock slew (run mgu_top_repair_05).
            set reach [hang_reach $driver [$parent_in getNet]]
            if {$reach > $::port_align::hang_limit_um} {
              incr ::port_align::refused
              if {$::port_align::refused <= 10} {
                puts [format "port_align: %s not hung on %s, %.1f um from its nearest pin (limit %.1f um)" \
                  $driver_name [[$parent_in getNet] getName] $reach $::port_align::hang_limit_um]
              }
              break
            }
            set gain [stage_delay $parent]
            set action hoist
          }
          # does every register below stay inside its band, and is one late?
          set fits 1
          set any_late 0
          foreach sink $below {
            lassign [band [dict get $registers $sink]] before after
            set now [dict get $local $sink]
            if {$now - $gain < $m - $before} {
              set fits 0
            }
            if {$now > $m + $after} {
              set any_late 1
            }
          }
          if {$fits && $any_late} {
            foreach sink $below {
              dict set local $sink [expr {[dict get $local $sink] - $gain}]
            }
            if {$action eq "remove"} {
              lappend removals $driver
            } else {
              lappend hoists [list $driver $parent_in]
              break
            }
          }
          set net [[input_iterm $driver] getNet]
        }
      }
      # remove by database edits (buffer_remove_db.tcl)
      foreach inst $removals {
        set name [$inst getName]
        set survivor [::buffer_remove_db $inst]
        if {$survivor eq ""} {
          error "port_align: $name drives a port"
        }
        lappend dirty $survivor
        incr removed
        incr changes
      }
      # hang cells one level up
      foreach hoist $hoists {
        lassign $hoist inst parent_in
        set in [input_iterm $inst]
        mark_dirty [$in getNet]
        set target [$parent_in getNet]
        $in disconnect
        $in connect $target
        mark_dirty $target
        incr hoisted
        incr changes
      }
      # copies of mixed leaf cells, on the same input net
      dict for {driver_name names} $copies {
        copy_cell [$block findInst $driver_name] $names
        incr changes
      }
      puts "port_align: round $round removed [llength $removals] delay buffers, hung [llength $hoists] clock cells one level up and copied [dict size $copies] for their late port registers"

      # early: one buffer ahead of each group on its leaf net
      if {[llength $removals] == 0 && [llength $hoists] == 0 && [dict size $copies] == 0} {
        set groups [dict create]
        dict for {name need} $early {
          set iterm [sta::sta_to_db_pin $::port_align::pin_of($name)]
          dict lappend groups [[$iterm getNet] getName] $name
        }
        dict for {net_name pins} $groups {
          set xs {}
          set ys {}
          foreach name $pins {
            lassign [[[sta::sta_to_db_pin $::port_align::pin_of($name)] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
          set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
          set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
          insert_buffer -net $net_name -buffer_cell $delay_cell -load_pins [lmap name $pins {set ::port_align::pin_of($name)}] \
            -location [list $x $y] -buffer_name [::fresh_name $prefix]
          incr added
          incr changes
        }
        puts "port_align: round $round delayed [dict size $groups] groups of early port registers"
      }
      if {$changes == 0} {
        puts "port_align: round $round found nothing more to change"
        break
      }
    }
    # what is left outside 35 ps of the mean
    set m [mean]
    set left {}
    dict for {name kind} $registers {
      set a [arrival $::port_align::pin_of($name)]
      if {abs($a - $m) > 35.0} {
        lappend left [list [expr {$a - $m}] $name]
      }
    }
    puts [format "port_align: mean %.1f ps; %d port registers more than 35 ps from it" $m [llength $left]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $left] 0 19] {
      puts [format "port_align:   %+.1f ps %s" {*}$entry]
    }
    set dirty [lsort -unique $dirty]
    puts "port_align: $removed delay buffers removed, $hoisted clock cells hung one level up ($::port_align::refused hang-ups refused as over $::port_align::hang_limit_um um from their new net), $copied copied, $added delay buffers added, [llength $dirty] clock nets to reroute"
  }
}

::port_align::run
set ::port_align_dirty_nets $::port_align::dirty
