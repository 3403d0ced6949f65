# Parasitic annotation count

# Return the loaded drivers without parasitics and the partly annotated
# count. A driver with no load (a spare tie cell, a clock tree dummy load, an
# unused input) needs none.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "could not read the parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "unannotated driver $name is not in the design"
    }
    if {[llength [get_fanout -from $object -pin_levels 1 -flat -trace_arcs all]] > 1} {
      lappend missing $name
    }
  }
  return [list $listed $missing $partial]
}
