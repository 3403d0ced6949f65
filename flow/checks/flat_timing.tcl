# Flat timing of the unit

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
# FLAT_LEVEL = hier times the top with the slices as cells of their timing
# views (FLAT_SLICE_LIB) instead, for the comparison at the slice pins.
set hier [expr {[info exists ::env(FLAT_LEVEL)] && $::env(FLAT_LEVEL) eq "hier"}]
set label [expr {$hier ? "hier_timing $mode $corner:" : "flat_timing $mode $corner:"}]
set failures 0

proc fail {message} {
  global label failures
  puts "$label FAIL $message"
  incr failures
}

proc stop {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "no $what at '$path'"
  }
}

# check the inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set sdc $::env(FLAT_SDC)
set use_spef [expr {$::env(FLAT_SPEF) eq "1"}]
need_file $top_netlist "top netlist"
if {$hier} {
  set slice_lib $::env(FLAT_SLICE_LIB)
  need_file $slice_lib "slice timing view"
} else {
  need_file $slice_netlist "slice netlist"
}
need_file $sdc "$mode constraints"
if {$use_spef} {
  set top_spef $::env(FLAT_TOP_SPEF)
  need_file $top_spef "top SPEF"
  if {!$hier} {
    set slice_spef $::env(FLAT_SLICE_SPEF)
    need_file $slice_spef "slice SPEF"
  }
}

# read the cell and macro views of the corner
source [file join [file dirname [info script]] liberty.tcl]
if {[catch {corner_libraries $corner} libraries]} {
  stop $libraries
}
puts "$label reading [llength $libraries] Liberty files"
suppress_msg 1212
foreach library $libraries {
  need_file $library "Liberty view"
  read_liberty $library
}

# link both levels
if {$hier} {
  puts "$label reading $slice_lib"
  read_liberty $slice_lib
} else {
  puts "$label reading $slice_netlist"
  read_verilog $slice_netlist
}
puts "$label reading $top_netlist"
read_verilog $top_netlist

# Keep the link messages, so that a failure can name what is missing.
sta::redirect_string_begin
set failed [catch {link_design -no_black_boxes mgu_top}]
set link_log [sta::redirect_string_end]
if {$failed || ![sta::network_is_linked]} {
  set missing [regexp -all -inline {module \S+ not found for instance \S+} $link_log]
  stop "mgu_top does not link, [llength $missing] instances unresolved, such as [join [lrange $missing 0 2] {; }]"
}

# Every copy of the slice must be linked to its netlist, not to a timing view.
set slices 0
foreach index {0 1 2 3 4 5 6 7} {
  set cell [get_cells -quiet u_slice_$index]
  if {[llength $cell] == 0} {
    fail "no instance u_slice_$index"
    continue
  }
  if {[get_property $cell ref_name] ne "mgu_slice"
      || [get_property $cell is_hierarchical] == $hier} {
    fail "u_slice_$index is not linked to the slice [expr {$hier ? {timing view} : {netlist}}]"
    continue
  }
  incr slices
}
set leaves [llength [get_cells -hierarchical -quiet *]]
puts "$label $slices slices linked, [format %d $leaves] instances in the hierarchy"

# Read each SPEF with its own divider, since the extractor may write flat
# names that contain the hierarchy separator.
proc spef_divider {path} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[regexp {^\*(PORTS|NAME_MAP|D_NET)} $line]} break
  }
  close $stream
  return $divider
}

# parasitics
if {$use_spef} {
  # Keep the netlists' divider while reading. The SPEF's own divider is |,
  # and a / inside its flattened names then matches the netlists' escaped
  # names. With the divider switched to |, no top net was annotated (run
  # mgu_top_route_07: 412,439 loaded nets without parasitics).
  puts "$label reading $top_spef (divider [spef_divider $top_spef])"
  read_spef $top_spef
  if {!$hier} {
    foreach index {0 1 2 3 4 5 6 7} {
      puts "$label reading $slice_spef for u_slice_$index"
      read_spef -path u_slice_$index $slice_spef
    }
  }
} else {
  puts "$label note: no SPEF read, wires are timed as ideal"
}

# constraints of the mode
# The SDC takes the port reference from the mean register clock arrival,
# which needs the tree marked as built before it is read.
set ::clock_tree_built [expr {$::env(FLAT_IDEAL_CLOCKS) ne "1"}]
puts "$label reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  stop "constraints: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "$label note: clocks are ideal"
}

# count loaded nets without parasitics
if {$use_spef} {
  source [file join [file dirname [info script]] parasitics.tcl]
  if {[catch {unannotated_drivers} found]} {
    stop $found
  }
  lassign $found listed missing partial
  set unannotated [expr {[llength $missing] + $partial}]
  set allowed $::env(FLAT_MAX_UNANNOTATED)
  puts "$label $listed drivers without parasitics, [llength $missing] of them loaded, $partial partly annotated"
  if {$unannotated > $allowed} {
    fail "$unannotated loaded nets lack parasitics (at most $allowed allowed), such as [lrange $missing 0 4]"
  }
}

# report slack
set results {}
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check path"
    continue
  }
  # Take the names first, because the slack queries below free the paths.
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "%s %s WNS %.1f ps, TNS %.1f ps, worst %s -> %s" $label $check $worst $total $start $end]
  lappend results [format "%s %s %s %.1f %.1f" $mode $corner $check $worst $total]
  if {$worst < 0} {
    fail [format "%s WNS %.1f ps" $check $worst]
  }
}

# keep the worst paths
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set level [expr {$hier ? "hier" : "flat"}]
if {$hier} {
  set summary_path $report_dir/${mode}_${corner}_hier.txt
} else {
  set summary_path $report_dir/${mode}_${corner}.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/${mode}_${corner}_hold.rpt
}
set summary [open $summary_path w]
puts $summary [join $results "\n"]
close $summary

# slack at each slice pin (slice_pins.tcl)
source [file join [file dirname [info script]] slice_pins.tcl]
set pins_path $report_dir/${mode}_${corner}_slice_pins_$level.txt
set pin_count [slice_pin_slacks [expr {!$hier}] $pins_path]
puts "$label slack at $pin_count slice pins in $pins_path"
if {$pin_count == 0} {
  fail "no slice pin found"
}

if {$failures} {
  puts "$label FAIL ($failures)"
  exit 1
}
puts "$label PASS"
exit 0
