# Check of stand-alone constraints

set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc_file $::env(VIEW_OUT_SDC)
set tolerance $::env(VIEW_TOLERANCE)
set label "views_check_sdc $design $mode $corner:"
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

foreach {path what} [list $sdc_file constraints $::env(VIEW_NETLIST) netlist $::env(VIEW_SPEF) SPEF \
                       $::env(VIEW_SLACKS) "slack of the original constraints"] {
  if {![file readable $path]} {
    stop "no $what at '$path'"
  }
}

# no tool's file may be read
set stream [open $sdc_file]
set text [read $stream]
close $stream
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  if {[regexp {^\s*[^#]*\m(source|read_sdc|include|at_mean_arrival|mean_clock_arrival|reference_pin)\M} $line]} {
    miss "line $line_number reads another file or a tool's procedure: $line"
  }
}

# read the views of this corner and the netlist
source [file join [file dirname [info script]] .. checks liberty.tcl]
if {[catch {corner_libraries $corner} libraries]} {
  stop $libraries
}
lappend libraries {*}$::env(VIEW_EXTRA_LIBS)
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty view at $library"
  }
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
if {[catch {link_design -no_black_boxes $design} message]} {
  stop "$design does not link: $message"
}
read_spef $::env(VIEW_SPEF)
source [file join [file dirname [info script]] .. checks parasitics.tcl]
if {[catch {unannotated_drivers} found]} {
  stop $found
}
lassign $found listed missing partial
puts "$label $listed drivers without parasitics, [llength $missing] of them loaded, $partial partly annotated"
if {[llength $missing] + $partial > 10} {
  miss "[expr {[llength $missing] + $partial}] loaded nets lack parasitics, such as [lrange $missing 0 4]"
}

# read the constraints alone
puts "$label reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  stop "constraints: $message"
}

# compare with the original constraints
source [file join [file dirname [info script]] views_slack.tcl]
set stream [open $::env(VIEW_SLACKS)]
set reference {}
set original_warnings {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {![regexp {^(\S+)\s+(.+)$} $line -> name value]} {
    stop "unparsed line in $::env(VIEW_SLACKS): $line"
  }
  if {$name eq "warning"} {
    lappend original_warnings $value
  } else {
    dict set reference $name $value
  }
}
close $stream

# OpenSTA passes no clock through a clock gate whose test enable is held
# high, so in shift mode the original constraints leave registers untimed
# too. Those warnings must equal the original's, and any other is a miss.
set warnings [setup_warnings]
foreach warning $warnings {
  if {$warning ni $original_warnings} {
    miss "check_setup: $warning"
  } else {
    puts "$label note: check_setup warns as with the original constraints: $warning"
  }
}
foreach warning $original_warnings {
  if {$warning ni $warnings} {
    miss "check_setup no longer warns: $warning"
  }
}
if {[llength $warnings] == 0} {
  puts "$label check_setup clean"
}

set figures [slack_figures]
dict for {name value} $figures {
  if {![dict exists $reference $name]} {
    miss "no $name slack of the original constraints"
    continue
  }
  set original [dict get $reference $name]
  puts "$label $name: stand-alone $value ps, original $original ps"
  if {$value eq "none" || $original eq "none"} {
    if {$value ne $original} {
      miss "$name is timed under one set of constraints only"
    }
    continue
  }
  if {abs($value - $original) > $tolerance} {
    miss [format "%s differs by %.3f ps, more than %s ps" $name [expr {$value - $original}] $tolerance]
  }
}

if {$misses} {
  puts "$label FAIL ($misses)"
  exit 1
}
puts "$label PASS"
