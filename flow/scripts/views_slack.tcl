# Worst slack figures

# Return the worst setup and hold slack in ps, of all paths and of the paths
# from the inputs and to the outputs.
proc slack_figures {} {
  set figures {}
  foreach {side check} {max setup min hold} {
    dict set figures $check [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    foreach {name option ports} {inputs -from {all_inputs -no_clocks} outputs -to all_outputs} {
      set worst ""
      foreach path_end [find_timing_paths $option [{*}$ports] -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set figures ${check}_$name [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
  }
  return $figures
}

# Return the warnings of check_setup, without the objects that it lists.
proc setup_warnings {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  set warnings {}
  foreach line [split $report "\n"] {
    if {[string match "Warning:*" $line]} {
      lappend warnings [string trim $line]
    }
  }
  return $warnings
}
