# Liberty views by corner

# List the cell views of every flavour at one corner, and the SRAM views.
proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $flavour Liberty view at corner $corner in $lib_dir"
      }
      # Two releases of one group exist at some corners, so take the newest.
      lappend libraries [lindex $found end]
    }
  }
  lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
  return $libraries
}
