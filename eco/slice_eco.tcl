# Slice ECO revision

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
set base $::env(ECO_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set delta $::env(ECO_SDC_DELTA)
set ::clock_tree_built 1

# port delays as the timer writes them back, one line each
proc port_budgets {path} {
  write_sdc -no_timestamp $path
  set stream [open $path]
  set budgets [lsort [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_(input|output)_delay }]]
  close $stream
  if {![llength $budgets]} {
    error "slice_eco: no port delay in $path"
  }
  return $budgets
}

# Compare the port budgets of the two revisions
load_design 6_eco_input.odb 6_base.sdc
set_propagated_clock [all_clocks]
set base_budgets [port_budgets $results/6_base_budgets.sdc]
puts "slice_eco: reading $delta"
read_sdc $delta
set_propagated_clock [all_clocks]
set eco_budgets [port_budgets $results/6_eco_budgets.sdc]
set differ 0
foreach line $eco_budgets {
  if {$line ni $base_budgets} {
    incr differ
  }
}
puts "slice_eco: [llength $base_budgets] port delays in the base, $differ of them changed by the ECO revision"

# Keep the base database where no budget changed
if {$differ == 0 && [llength $eco_budgets] == [llength $base_budgets]} {
  foreach name {6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 1_2_yosys.v} {
    if {![file exists $base/$name]} {
      error "slice_eco: no $name in $base"
    }
    file copy -force $base/$name $results/$name
  }
  puts "slice_eco: no edit, since every port budget equals the base; the ECO database is a copy of $base/6_final.odb"
  exit 0
}

# Read the base parasitics
# Every net is estimated first, so that repair can estimate the nets that
# it changes; the extracted values then replace the estimate elsewhere.
set block [ord::get_db_block]
remove_fillers
estimate_parasitics -placement
read_spef $results/6_eco_input.spef

set before [eco_record $block]
set clock_cells [dict create]
set scope [dict create]
foreach inst [$block getInsts] {
  if {![eco_standard_cell $inst]} continue
  if {[eco_clock_cell $inst]} {
    dict set clock_cells [$inst getName] 1
  } else {
    dict set scope [$inst getName] 1
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Start the router's incremental mode before the edits
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Repair with registers and clock cells held
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells *HB*xp67_ASAP7_75t_L]
set held [eco_hold_outside $block $scope]
repair_design -slew_margin 10 -verbose
repair_timing -setup -max_iterations 300 -verbose
repair_timing -hold -hold_margin 5 -verbose
eco_release $held
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize and count the changed cells
set changed [eco_changed $block $before]
eco_legalize $block $changed {50 10}
eco_count slice_eco $block $before $clock_cells 0.03

# Reroute the nets of every changed cell
puts "slice_eco: [eco_unroute $changed] nets unrouted for rerouting"
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_slice_drc.rpt
set violations [detailed_route_num_drvs]
puts "slice_eco: $violations routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
if {$violations > 0} {
  error "slice_eco: $violations routing violations left"
}
