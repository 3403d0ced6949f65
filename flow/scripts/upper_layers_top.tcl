# Long setup-critical hops of the top on M4 to M7
#
# The global router put the list tree's west hops (110 um between
# repeaters) on M2 (run mgu_top_cts_09), and neither resistance-aware layer
# assignment nor a share of critical nets moved them. The router gives
# clock nets their own layer range (MIN_CLK_ROUTING_LAYER = M4 up to
# MAX_ROUTING_LAYER), and it reads the net's signal type for that. So for the
# length of each global_route call, the long point-to-point nets on paths
# short of setup are typed as clock nets, and typed as signals again after
# it. On the slice's tree, ten nets so typed were routed on M4 to M6, each
# with 2 um of M2 at its pins, where nets of the same length beside them kept
# 110 um of M2 (a global route of mgu_slice_route_06's tree).
#
# A net is taken when it has at most three pins, its pins span at least
# TOP_GRT_UPPER_LENGTH um (width plus height), and its driver's setup slack
# is under TOP_GRT_UPPER_SLACK (in the SDC's time unit, ps). The worst nets
# are taken first until their spans reach TOP_GRT_UPPER_BUDGET um, so that
# M4 to M7 keep room. TOP_GRT_UPPER_LENGTH = 0 takes none.

set ::upper_layers_dir [file dirname [file normalize [info script]]]

proc upper_layers_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# upper_layers_select: the nets to take, worst first, on the parasitics that
# the session has.
proc upper_layers_select {} {
  set length [upper_layers_setting TOP_GRT_UPPER_LENGTH 100]
  set slack_limit [upper_layers_setting TOP_GRT_UPPER_SLACK 150]
  set budget [upper_layers_setting TOP_GRT_UPPER_BUDGET 300000]
  if {$length <= 0} {
    puts "upper_layers: none taken (TOP_GRT_UPPER_LENGTH = $length)"
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  set long 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    set pins [expr {[llength $iterms] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > 3} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$span < $length} continue
    incr long
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} continue
    set pin [sta::find_pin [$driver getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $slack_limit} continue
    lappend candidates [list $slack $span $net]
  }
  set taken {}
  set total 0.0
  set worst ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate slack span net
    if {$total + $span > $budget} break
    set total [expr {$total + $span}]
    if {$worst eq ""} {
      set worst $slack
    }
    lappend taken $net
  }
  puts [format "upper_layers: %d of %d nets over %s um short of %s, %d taken (%.0f um of span, worst slack %s)" \
    [llength $candidates] $long $length $slack_limit [llength $taken] $total $worst]
  return $taken
}

# upper_layers_mark: type the nets chosen on this session's parasitics as
# clock nets; return them, to be typed back.
proc upper_layers_mark {} {
  set taken [upper_layers_select]
  foreach net $taken {
    $net setSigType CLOCK
  }
  return $taken
}

# upper_layers_mark_file: the same for the nets named in a file, one a line.
proc upper_layers_mark_file {path} {
  set block [ord::get_db_block]
  set stream [open $path]
  set taken {}
  foreach name [split [read $stream] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "upper_layers: net $name of $path is not in the database"
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    $net setSigType CLOCK
    lappend taken $net
  }
  close $stream
  puts "upper_layers: [llength $taken] nets taken from $path"
  return $taken
}

# upper_layers_select_placed: before the first global route, the session has
# no wire parasitics, and estimating them from placement here left the
# session's repair with EST-0104 (inconsistent parasitics state) once the
# slices' routing view had been swapped in and out (trial fp9u). So a
# session of its own reads the tree's database, estimates from placement,
# and writes the chosen nets' names to a file.
proc upper_layers_select_placed {path} {
  if {[upper_layers_setting TOP_GRT_UPPER_LENGTH 100] <= 0} {
    set stream [open $path w]
    close $stream
    return
  }
  set script [file join $::upper_layers_dir upper_layers_select_top.tcl]
  set openroad [upper_layers_setting OPENROAD_EXE openroad]
  set ::env(UPPER_LAYERS_FILE) $path
  exec $openroad -no_init -no_splash -threads 1 -exit $script >@ stdout 2>@ stderr
  if {![file exists $path]} {
    error "upper_layers: $script wrote no $path"
  }
}

proc upper_layers_restore {nets} {
  foreach net $nets {
    $net setSigType SIGNAL
  }
}
