# Unit top placed timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed_db $::env(RESULTS_DIR)/$::env(PLACED_DB)
puts "timing_top: reading $placed_db"
read_db $placed_db

# Read the committed constraints, which carry the uncertainty and the 5%
# early and late derates. A warning here is a name that matches nothing.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
set sdc_warnings 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "timing_top: $line"
    incr sdc_warnings
  }
}
source $::env(SET_RC_TCL)

# estimate wires from placement
estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/place_timing_top.txt w]
proc note {line} {
  global summary
  puts "timing_top: $line"
  puts $summary $line
}
note "database $::env(PLACED_DB), SS corner, placement parasitics, sdc warnings $sdc_warnings"

# Count the cells between the launch and capture points
proc path_stages {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    regsub {/[^/]+$} [get_full_name $pin] {} inst
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return [expr {max(0, [llength $cells] - 2)}]
}

# summarize each clock
foreach clock {clk_core clk_fabric} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "timing_top: no path in group $clock"
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  note [format "%s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock \
    [get_property $worst slack] $total [llength $paths]]
  note [format "%s worst path %s -> %s, %d stages" $clock $start $end [path_stages $worst]]

  set hold [find_timing_paths -path_delay min -path_group $clock -group_path_count 1 -sort_by_slack]
  if {[llength $hold]} {
    note [format "%s hold WNS %.1f ps (ideal clocks)" $clock [get_property $hold slack]]
  }
}

# save the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/place_worst_paths_top.txt
report_checks -path_delay max -group_path_count 300 -format end \
  > $::env(REPORTS_DIR)/place_worst_ends_top.txt
close $summary
puts "timing_top: wrote $::env(REPORTS_DIR)/place_timing_top.txt"
