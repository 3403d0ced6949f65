# Unit top: failing paths grouped by where they start and end
#
# Reads a placed or later database like timing_top.tcl, finds every
# endpoint worse than PATHS_SLACK_PS (default -44 ps) on clk_core at SS, and
# groups them by the start and end instance with bus indices and generate
# indices dropped, so one line stands for one kind of path. The worst path of
# each of the first groups is written out in full.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_path $::env(RESULTS_DIR)/$::env(PLACED_DB)
read_db $db_path
# A database after the tree times with the built tree's clocks, and its port
# budgets count from the tree's mean arrival.
set built [expr {![string match 3_* $::env(PLACED_DB)]}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set_propagated_clock [all_clocks]
} else {
  if {$built} {
    # The tree step estimates clock wires on M5 (cts_wire_top.tcl). With the
    # platform's average layer, the trunk's long wires came out slower, and
    # the port budgets, read before any parasitics, counted the input
    # res_tready from a clock arrival of 1,170 ps: this script read the
    # path to u_result/res_tkeep[84] at -390.7 ps where the tree step's own
    # report had -279.7 ps (run mgu_top_route_06). The budgets are read
    # again on the parasitics.
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  if {$built} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}
set limit [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : -44.0}]

proc kind_of {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {/[^/]+$} $name {} inst
  regsub {\$.*$} $name {} reg
  return $reg
}

set paths [find_timing_paths -path_delay max -path_group clk_core -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max [expr {$limit}] -sort_by_slack]
set groups [dict create]
foreach path $paths {
  set start [kind_of [get_full_name [get_property $path startpoint]]]
  set end [kind_of [get_full_name [get_property $path endpoint]]]
  set key "$start -> $end"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    dict set groups $key [list 0 $slack $ends]
  }
  lassign [dict get $groups $key] count worst first
  dict set groups $key [list [expr {$count + 1}] $worst $first]
}
set out [open $::env(REPORTS_DIR)/paths_top.txt w]
puts $out "paths_top: $db_path, clk_core at SS, endpoints below $limit ps: [llength $paths]"
set sorted [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 1] [lindex $value 0]}]]
foreach entry $sorted {
  lassign $entry key worst count
  puts $out [format "%8.1f ps %5d  %s" $worst $count $key]
}
close $out
puts "paths_top: [llength $paths] endpoints below $limit ps in [dict size $groups] groups"
puts "paths_top: wrote $::env(REPORTS_DIR)/paths_top.txt"
set shown 0
foreach entry $sorted {
  if {[incr shown] > 12} break
  lassign $entry key
  lassign [lindex [dict get $groups $key] 2] from to
  puts "paths_top: ==== $key"
  set from_pin [get_pins -quiet $from]
  if {![llength $from_pin]} { set from_pin [get_ports $from] }
  set to_pin [get_pins -quiet $to]
  if {![llength $to_pin]} { set to_pin [get_ports $to] }
  report_checks -path_delay max -from $from_pin -to $to_pin -fields {fanout cap slew} -digits 1
}
