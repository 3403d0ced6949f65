# Unit top synthesis hook

# Drop every parameter that the frontend attaches to the black-boxed slices.
# The slice takes no parameter, and the frontend copies its generate indices
# onto the instances, which the timer's netlist reader rejects.
set slice_cells [tee -q -s result.string dump t:mgu_slice]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $slice_cells] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  puts "synth_top: removing parameter $name from the slices"
  setparam -unset $name t:mgu_slice
}
