# Parasitics of one corner

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
puts "views_spef: $design at $corner from $::env(VIEW_ODB)"

read_db $::env(VIEW_ODB)

# Set the cut resistances from the kit's setRC.tcl (kohm there, ohm in the
# database), as sign-off's own extraction does, so that a database written
# without them still gets via resistance.
set tech [ord::get_db_tech]
set rc_file [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  puts "views_spef: FAIL no cut resistance in $platform_dir/setRC.tcl"
  exit 1
}
puts "views_spef: $cuts cut resistances set"

# extract
# The kit's rules hold a single model (DensityModel 0), which serves every
# corner, so the corners' files differ only in their header.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "views_spef: wrote $::env(VIEW_SPEF)"
