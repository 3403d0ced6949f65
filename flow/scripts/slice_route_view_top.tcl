# Slice routing view for global routing
#
# FastRoute charges a macro's obstruction on one layer against the layer
# above it too, in full where that layer is the top routing layer, so the
# slices' M6 obstruction left no M7 capacity over them. Global routing reads
# each slice through a routing view without the M6 obstruction, and the same
# rectangle goes in as a top-level M6 routing obstruction, so the slice
# still blocks M1 to M6. The slices return to their abstract after each
# global route.

set ::slice_master_name mgu_slice
set ::slice_view_name mgu_slice_route
set ::slice_view_layer M6

# Write the routing view
set view_dir [expr {[info exists ::env(SLICE_ROUTE_VIEW_DIR)] ? $::env(SLICE_ROUTE_VIEW_DIR) : $::env(OBJECTS_DIR)}]
set view_lef [file join $view_dir $::slice_view_name.lef]
set abstract [open [file join $::env(SLICE_VIEWS) $::slice_master_name.lef]]
set lines [split [read $abstract] "\n"]
close $abstract
set view [open $view_lef w]
set in_obs 0
set skip 0
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set skip [expr {[lindex $words 1] eq $::slice_view_layer}]
  }
  if {$skip} {
    incr dropped
    continue
  }
  regsub "^(\\s*(MACRO|FOREIGN|END) )${::slice_master_name}\\M" $line "\\1$::slice_view_name" line
  puts $view $line
}
close $view
if {$dropped == 0} {
  error "slice_route_view: no $::slice_view_layer obstruction in the $::slice_master_name abstract"
}
read_lef $view_lef
puts "slice_route_view: wrote $view_lef without the $::slice_view_layer obstruction"

# Read the routing view's timing
# A master swap asks the timer to compare the two Liberty cells, and a
# master without one crashed it (signal 11 in equivCellsArcs), so the view
# gets a renamed copy of the slice's Liberty for each corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
foreach corner $corners {
  set source [open [file join $::env(SLICE_VIEWS) ${::slice_master_name}_$corner.lib]]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*"?([^)"]+)"?\s*\)} $text "library (${::slice_view_name}_$corner)" text
  regsub "cell\\s*\\(\\s*\"?${::slice_master_name}\"?\\s*\\)" $text "cell ($::slice_view_name)" text
  set view_lib [file join $view_dir ${::slice_view_name}_$corner.lib]
  set copy [open $view_lib w]
  puts -nonewline $copy $text
  close $copy
  if {[info exists ::env(CORNERS)]} {
    read_liberty -corner $corner $view_lib
  } else {
    read_liberty $view_lib
  }
  puts "slice_route_view: read $view_lib"
}

# Find the slices
proc slice_route_view_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master_name} {
      lappend slices $inst
    }
  }
  return $slices
}

# Swap the slices to the routing view
proc slice_route_view_enter {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::slice_view_layer]
  set master [$db findMaster $::slice_master_name]
  set view [$db findMaster $::slice_view_name]
  set ::slice_route_view_state {}
  foreach inst [slice_route_view_slices] {
    set bbox [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "slice_route_view: [$inst getName] has orientation $orient"
    }
    set obstructions {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ne $::slice_view_layer} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
        [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
    }
    if {![$inst swapMaster $view]} {
      error "slice_route_view: [$inst getName] does not take $::slice_view_name"
    }
    lappend ::slice_route_view_state $inst $obstructions
  }
  puts "slice_route_view: [expr {[llength $::slice_route_view_state] / 2}] slices on $::slice_view_name, $::slice_view_layer as top-level obstructions"
}

# Return the slices to the abstract
proc slice_route_view_leave {} {
  set master [[ord::get_db] findMaster $::slice_master_name]
  foreach {inst obstructions} $::slice_route_view_state {
    $inst swapMaster $master
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  puts "slice_route_view: [expr {[llength $::slice_route_view_state] / 2}] slices back on $::slice_master_name"
  set ::slice_route_view_state {}
}
