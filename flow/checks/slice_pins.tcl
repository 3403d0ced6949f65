# Slack at each slice pin, for the comparison of flat and hierarchical timing
#
# slice_pin_slacks writes one line a slice pin: instance, pin, direction,
# worst setup slack and worst hold slack of the paths through it, in the
# SDC's time unit (ps), or "none" where no path of that kind passes. In a
# hierarchical session (flat = 0) the slice is a cell of its timing view and
# the pin is a leaf pin, whose slack the timer keeps. In a flat session
# (flat = 1) the pin is hierarchical and has no timing node, so the slack is
# read at the slice's side of it, or the worst path through it is searched
# (see below). (Reading the slack at the top's leaf pins on
# the net instead took in other loads of a shared driver: 287.2 ps at
# u_slice_1/lin_data[37] of the repaired fp7, whose own worst path has
# 558.3.) It returns the number of pins written.

proc slice_pin_value {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} continue
    # an unconstrained pin reports a slack of about 1e30
    if {abs($value) > 1e9} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

# slice_pin_path_slack: the slack of the worst path of one kind through a
# pin, or "none".
proc slice_pin_path_slack {pin side} {
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set value [get_property $path slack]
    if {![string is double -strict $value] || abs($value) > 1e9} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

proc slice_pin_slacks {flat out_path} {
  set stream [open $out_path w]
  set written 0
  foreach index {0 1 2 3 4 5 6 7} {
    set inst u_slice_$index
    foreach pin [get_pins $inst/*] {
      set name [get_property $pin lib_pin_name]
      if {$name eq ""} {
        set name [lindex [split [get_full_name $pin] /] end]
      }
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      # The supply pins (in the timing view only) and the clock pin, which
      # carries the tree and no data path, are left out, and so is a pin
      # with no net.
      if {$name in {VDD VSS clk_core}} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} continue
      if {$flat} {
        # A hierarchical pin has no timing node of its own. Every path
        # through an input passes the loads of the slice's net behind it,
        # which the pin alone drives, so their slack is the pin's. Behind
        # an output, the slice's driver's slack is the pin's only where
        # the driver has no other load; elsewhere the worst paths through
        # the pin are searched.
        set inner_pins {}
        set others 0
        set inner_net [get_nets -quiet $inst/$name]
        set inner_all {}
        if {[llength $inner_net] > 0} {
          set inner_all [get_pins -quiet -of_objects $inner_net]
        }
        foreach inner $inner_all {
          # Only the slice's own pins count: the net's pins can include the
          # top's, and their other loads were taken in (289.6 ps at
          # u_slice_0/lin_data[169] of fp9, against 390.6 ps in the
          # hierarchical session).
          if {[get_full_name $inner] eq [get_full_name $pin]} continue
          if {[string first "$inst/" [get_full_name $inner]] != 0} continue
          set inner_direction [get_property $inner direction]
          if {($direction eq "input" && $inner_direction eq "input")
              || ($direction eq "output" && $inner_direction eq "output")} {
            lappend inner_pins $inner
          } else {
            incr others
          }
        }
        if {[llength $inner_pins] > 0 && ($direction eq "input" || $others == 0)} {
          set setup [slice_pin_value $inner_pins slack_max]
          set hold [slice_pin_value $inner_pins slack_min]
        } else {
          set setup [slice_pin_path_slack $pin max]
          set hold [slice_pin_path_slack $pin min]
        }
      } else {
        set setup [slice_pin_value [list $pin] slack_max]
        set hold [slice_pin_value [list $pin] slack_min]
      }
      puts $stream [format "%s %s %s %s %s" $inst $name $direction $setup $hold]
      incr written
    }
  }
  close $stream
  return $written
}
