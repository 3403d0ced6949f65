# Clock arrival at the port registers

set label port_clocks
set misses 0

proc miss {message} {
  global label misses
  puts "$label: FAIL $message"
  incr misses
}

proc stop {message} {
  global label
  puts "$label: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "no $what at '$path'"
  }
}

# check the inputs
set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_SKEW_LIMIT)
set judged_clock $::env(CHECK_CLOCK)
set allowed_unannotated 10
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
need_file $odb_file database
need_file $sdc_file constraints

# read views and database
source [file join [file dirname [info script]] liberty.tcl]
if {[catch {corner_libraries $corner} libraries]} {
  stop $libraries
}
if {[info exists ::env(CHECK_EXTRA_LIBS)]} {
  lappend libraries {*}$::env(CHECK_EXTRA_LIBS)
}
suppress_message STA 1212
foreach library $libraries {
  need_file $library "Liberty view"
  read_liberty $library
}
puts "$label: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no design"
}

# parasitics
if {$spef_file ne ""} {
  need_file $spef_file SPEF
  puts "$label: reading $spef_file"
  read_spef $spef_file
} else {
  puts "$label: note: no SPEF given, so wires are estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# The SDC places its port delays from the built tree, so the tree is marked
# built before it is read.
set ::clock_tree_built 1
puts "$label: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $judged_clock]] == 0} {
  stop "the constraints define no clock $judged_clock"
}

# Names that the SPEF does not match leave nets without parasitics, which
# would make the arrivals look better than they are.
if {$spef_file ne ""} {
  source [file join [file dirname [info script]] parasitics.tcl]
  if {[catch {unannotated_drivers} found]} {
    stop $found
  }
  lassign $found listed missing partial
  set unannotated [expr {[llength $missing] + $partial}]
  puts "$label: $listed drivers without parasitics, [llength $missing] of them loaded, $partial partly annotated"
  if {$unannotated > $allowed_unannotated} {
    miss "$unannotated loaded nets lack parasitics (at most $allowed_unannotated allowed), such as [lrange $missing 0 4]"
  }
}

# find the clock sources
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

# Return the register clock pins among the pins of an instance.
proc clock_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

proc is_macro {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# Trace each port through combinational cells to its registers. Ports held
# constant by case analysis trace to nothing, because only enabled arcs are
# followed.
set registers [dict create]
set macro_ends 0
set traced 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $sources $name] >= 0} continue
  set term [$block findBTerm $name]
  if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  if {[llength $ends]} {
    incr traced
  }
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set inst [get_cells -of_objects $end]
    if {[is_macro $inst]} {
      incr macro_ends
      continue
    }
    foreach clock_pin [clock_pins $inst] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
puts "$label: $traced ports traced to [dict size $registers] registers"
if {$macro_ends} {
  puts "$label: note: $macro_ends port paths end at macro pins, which are left out"
}
if {[dict size $registers] == 0} {
  stop "no port register found"
}

# Measure each register as the mean of its early and late rising arrival,
# which is how the port budgets take the clock.
set port_net [[$block findBTerm $judged_clock] getNet]
set direct 0
set arrivals [dict create]
set detail {}
dict for {name pin} $registers {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    miss "$name has no clock"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    miss "$name has no clock arrival"
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  set clock [get_full_name [lindex $clocks 0]]
  dict lappend arrivals $clock $latency
  lappend detail [format "%s %s %.1f" $clock $name $latency]
  if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} {
    incr direct
  }
}

# A register on the clock pin's own net means that no tree was built.
if {$direct} {
  miss "$direct port registers hang on the $judged_clock pin net itself, so the database has no clock tree"
}

# report each clock
dict for {clock values} $arrivals {
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$highest - $lowest}]
  set deviation [expr {max($highest - $mean, $mean - $lowest)}]
  set text [format "%s at %s: %d registers, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps (%.1f ps from the mean)" \
    $clock $corner [llength $values] $lowest $highest $mean $skew $deviation]
  if {$clock ne $judged_clock} {
    puts "$label: $text"
  } elseif {$skew > $limit} {
    miss "$text, limit $limit ps"
  } else {
    puts "$label: $text, limit $limit ps"
  }
}
if {![dict exists $arrivals $judged_clock]} {
  miss "no port register on $judged_clock"
}

# keep the arrivals
if {[info exists ::env(CHECK_REPORT)]} {
  set stream [open $::env(CHECK_REPORT) w]
  puts $stream [join [lsort $detail] "\n"]
  close $stream
  puts "$label: wrote $::env(CHECK_REPORT)"
}

if {$misses} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
