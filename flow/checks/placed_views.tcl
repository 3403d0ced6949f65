# Netlist and estimated SPEF of a placed database

set odb_file $::env(VIEW_ODB)
set out $::env(VIEW_OUT)
if {![file readable $odb_file]} {
  puts "placed_views: no database at $odb_file"
  exit 1
}

# read views and database
source [file join [file dirname [info script]] liberty.tcl]
suppress_message STA 1212
foreach library [corner_libraries SS] {
  read_liberty $library
}
if {[info exists ::env(VIEW_EXTRA_LIBS)]} {
  foreach library $::env(VIEW_EXTRA_LIBS) {
    read_liberty $library
  }
}
puts "placed_views: reading $odb_file"
read_db $odb_file

# Leave taps, fill and decaps out of the netlist, since they have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v
puts "placed_views: wrote $out.v"

# estimate wires from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out.spef
puts "placed_views: wrote $out.spef"
