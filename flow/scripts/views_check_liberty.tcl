# Check of a timing model

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set label "views_check_liberty $design $corner:"
set misses 0

proc miss {message} {
  global label misses
  puts "$label FAIL $message"
  incr misses
}

proc stop {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

foreach {path what} [list $::env(VIEW_LIB) "timing model" $::env(VIEW_NETLIST) netlist] {
  if {![file readable $path]} {
    stop "no $what at '$path'"
  }
}

# ports of the netlist
# The cells stay black boxes, since only the ports are compared.
read_verilog $::env(VIEW_NETLIST)
sta::redirect_string_begin
set failed [catch {link_design $design} message]
sta::redirect_string_end
if {$failed || [llength [get_ports -quiet *]] == 0} {
  stop "$design in $::env(VIEW_NETLIST) does not link: $message"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# pins of the model
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  stop "read_liberty: $message"
}
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  stop "[llength $cell] cells named $design in $::env(VIEW_LIB)"
}
set names {}
set clocks {}
foreach pin [get_lib_pins */$design/*] {
  set name [get_full_name $pin]
  dict set names $name [get_property $pin direction]
  if {[get_property $pin is_clock]} {
    lappend clocks $name
  }
}

# Leave out the bus names, whose bits are listed too, and the supply pins.
set pins {}
dict for {name direction} $names {
  if {[llength [dict keys $names "$name\\\[*"]] > 0} continue
  if {$name in {VDD VSS}} continue
  dict set pins $name $direction
}
puts "$label [dict size $ports] netlist ports, [dict size $pins] model pins, clocks [lsort $clocks]"

dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    miss "no model pin $name"
  } elseif {[dict get $pins $name] ne $direction} {
    miss "$name is [dict get $pins $name] in the model and $direction in the netlist"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    miss "model pin $name is no port of the netlist"
  }
}
foreach clock $::env(VIEW_CLOCKS) {
  if {$clock ni $clocks} {
    miss "$clock is not a clock pin of the model"
  }
}
if {[llength $clocks] != [llength $::env(VIEW_CLOCKS)]} {
  miss "clock pins [lsort $clocks], expected [lsort $::env(VIEW_CLOCKS)]"
}

if {$misses} {
  puts "$label FAIL ($misses)"
  exit 1
}
puts "$label PASS"
