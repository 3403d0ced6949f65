# Stand-alone constraints of one mode and corner

set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc_files $::env(VIEW_SDC)
set label "views_sdc $design $mode $corner:"
set helper /opt/signoff/sdc.tcl

proc stop {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

# read the views of this corner alone
source [file join [file dirname [info script]] .. checks liberty.tcl]
if {[catch {corner_libraries $corner} libraries]} {
  stop $libraries
}
lappend libraries {*}$::env(VIEW_EXTRA_LIBS)
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty view at $library"
  }
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Source the constraints at the global level as sign-off does, in order and
# on the built tree, so that their variables can be read back below.
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  if {![file readable $sdc_file]} {
    stop "no constraints at $sdc_file"
  }
  puts "$label reading $sdc_file"
  if {[catch {source $sdc_file} message]} {
    stop "constraints of $sdc_file: $message"
  }
}
set_propagated_clock [all_clocks]

# read the constraint lines, with project files that they source in place
proc constraint_lines {path} {
  global helper
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set found {}
  foreach line $lines {
    if {[regexp {^\s*(source|read_sdc)\s+(\S+)\s*$} $line -> command target]} {
      if {$target eq $helper} {
        lappend found [list helper $line]
        continue
      }
      if {![file readable $target]} {
        stop "$path sources $target, which is not readable from [pwd]"
      }
      lappend found [list text "# from $target"]
      lappend found {*}[constraint_lines $target]
      continue
    }
    lappend found [list text $line]
  }
  return $found
}
set lines {}
foreach sdc_file $sdc_files {
  if {[llength $lines]} {
    lappend lines [list text ""] [list text "# from $sdc_file"]
  }
  lappend lines {*}[constraint_lines $sdc_file]
}

# measure each port reference at its register
# The constraints read after the reference was chosen leave the arrivals
# stale, so update the timing first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set references {}
foreach entry $lines {
  lassign $entry kind line
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} continue
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    stop "$variable is '$words', so $clock has no built tree to count from"
  }
  set pin [lindex $words 3]
  set late {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq $clock} { set late [sta::time_sta_ui $time] }
  }
  set early {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
    if {[lindex $key 0] eq $clock} { set early [sta::time_sta_ui $time] }
  }
  if {$late eq "" || $early eq ""} {
    stop "no rising $clock arrival at [get_full_name $pin]"
  }
  set mean [mean_clock_arrival $clock]
  dict set references $variable [dict create clock $clock pin [get_full_name $pin] \
    mean $mean late $late early $early]
  puts [format "%s %s at %s: mean %.3f ps, late %.3f ps, early %.3f ps" $label $clock \
    [get_full_name $pin] $mean $late $early]
}
if {[dict size $references] == 0} {
  stop "$sdc_files take no port reference from at_mean_arrival"
}

# Rewrite one port delay against its clock. Only -max and -min delays are
# taken, so that each gets the side of the arrival that the timer uses
# with a reference pin.
proc port_delay {line} {
  global references
  if {![regexp {\{\*\}\$(\w+)} $line spread variable] || ![dict exists $references $variable]} {
    stop "unparsed port delay: $line"
  }
  if {[string index [string trimright $line] end] eq "\\"} {
    stop "port delay continues on the next line: $line"
  }
  if {![regexp -indices {\s-(max|min)\s+(\[expr \{[^\}]*\}\]|\S+)} $line span side_span word_span]} {
    stop "port delay without -max or -min: $line"
  }
  set side [string range $line {*}$side_span]
  set word [string range $line {*}$word_span]
  if {[catch {uplevel #0 [list subst $word]} value] || ![string is double -strict $value]} {
    stop "port delay '$word' is not a number: $line"
  }
  set reference [dict get $references $variable]
  set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
  if {[regexp {^\s*set_output_delay} $line]} {
    set arrival [expr {-$arrival}]
  }
  set rewritten [string replace $line {*}$span [format " -%s %.3f" $side [expr {$value + $arrival}]]]
  set clock [dict get $reference clock]
  return [string map [list $spread "-clock $clock"] $rewritten]
}

# Say where the port delays count from, in place of the helper.
proc reference_note {} {
  global references corner
  set note {
    "# port reference"
    "# The port delays below are budgets moved from the clock arrival at the"
    "# register nearest the mean arrival of their clock to the clock edge at"
    "# the port, at this corner with propagated clocks and the derates above."
    "# Input delays add that register's arrival and output delays subtract it,"
    "# the late arrival for -max and the early one for -min, as a"
    "# -reference_pin on that register would."
    "# Use this file at its own corner only."
  }
  dict for {variable reference} $references {
    dict with reference {
      lappend note [format "#   %s: mean %.3f ps, late %.3f ps, early %.3f ps at %s (%s)" \
        $clock $mean $late $early $pin $corner]
    }
  }
  return $note
}

# write the stand-alone constraints
set out_path $::env(VIEW_OUT_SDC)
file mkdir [file dirname $out_path]
set out [open $out_path.tmp w]
puts $out "# $design constraints, mode $mode, corner $corner"
puts $out "# Generated by flow/scripts/views_sdc.tcl from [join $sdc_files {, }] and $::env(VIEW_ODB);"
puts $out "# rebuild it with make views rather than edit it."
set rewritten 0
set noted 0
foreach entry $lines {
  lassign $entry kind line
  if {$kind eq "helper"} {
    if {!$noted} {
      foreach note_line [reference_note] {
        puts $out $note_line
      }
      set noted 1
    }
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
    puts $out "${indent}set $variable {-clock $clock}"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|-reference_pin} $line]} {
    stop "unparsed port reference: $line"
  }
  if {[regexp {^\s*set_(input|output)_delay\s} $line] && [string match {*\{\*\}$*} $line]} {
    puts $out [port_delay $line]
    incr rewritten
    continue
  }
  puts $out $line
}
puts $out ""
puts $out "# propagated clocks"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
file rename -force $out_path.tmp $out_path
puts "$label $rewritten port delays rewritten, wrote $out_path"

# keep the slack and setup warnings of the original constraints for the check
source [file join [file dirname [info script]] views_slack.tcl]
set figures [slack_figures]
set slack_file [open $::env(VIEW_SLACKS) w]
dict for {name value} $figures {
  puts $slack_file "$name $value"
  puts "$label original constraints: $name $value ps"
}
foreach warning [setup_warnings] {
  puts $slack_file "warning $warning"
  puts "$label original constraints: $warning"
}
close $slack_file
