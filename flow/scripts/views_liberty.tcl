# Timing model of one corner

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set label "views_liberty $design $corner:"

proc stop {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

# read the views of this corner alone
# A session with several corners loaded gives the fast model the slow
# clock-to-output, which hides hold misses in the parent.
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
puts "$label [llength $libraries] Liberty files"

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Drop set_driving_cell from a copy of the constraints, because
# write_timing_model would count the driver into every arc.
set model_sdc_path $::env(VIEW_MODEL_SDC)
file mkdir [file dirname $model_sdc_path]
set model_sdc [open $model_sdc_path w]
puts $model_sdc "# Written by flow/scripts/views_liberty.tcl from [join $::env(VIEW_SDC) {, }], without set_driving_cell"
set dropped 0
foreach sdc_file $::env(VIEW_SDC) {
  if {![file readable $sdc_file]} {
    stop "no constraints at $sdc_file"
  }
  set stream [open $sdc_file]
  set constraints [split [read $stream] "\n"]
  close $stream
  foreach line $constraints {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $model_sdc $line
  }
}
close $model_sdc
if {$dropped == 0} {
  puts "$label note: [join $::env(VIEW_SDC) {, }] set no driving cell"
}

# constrain as sign-off does, on the built tree
set ::clock_tree_built 1
read_sdc $model_sdc_path
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
puts "$label wrote $::env(VIEW_LIB)"
