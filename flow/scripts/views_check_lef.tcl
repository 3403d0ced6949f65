# Check of an abstract

set design $::env(VIEW_DESIGN)
set label "views_check_lef $design:"
set misses 0

proc miss {message} {
  global label misses
  puts "$label FAIL $message"
  incr misses
}

proc stop {message} {
  global label
  puts "$label FAIL $message"
  exit 1
}

foreach {path what} [list $::env(VIEW_LEF) abstract $::env(VIEW_ODB) database] {
  if {![file readable $path]} {
    stop "no $what at '$path'"
  }
}

# ports of the routed level
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  stop "$::env(VIEW_ODB) holds no block $design"
}
set ports {}
foreach term [$block getBTerms] {
  dict set ports [$term getName] [list [$term getSigType] [$term getIoType]]
}
set die [$block getDieArea]

# read the abstract back into a library of its own
if {[catch {read_lef -library $::env(VIEW_LEF)} message]} {
  stop "read_lef: $message"
}
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  stop "no macro $design in $::env(VIEW_LEF)"
}
if {[$master getType] ne "BLOCK"} {
  miss "$design is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss "$design is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

# compare pins
set pins 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  incr pins
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$shapes == 0} {
    miss "pin $name has no shape"
  }
  if {![dict exists $ports $name]} {
    miss "pin $name is no port of $design"
    continue
  }
  lassign [dict get $ports $name] sig_type io_type
  if {[$mterm getSigType] ne $sig_type || [$mterm getIoType] ne $io_type} {
    miss "pin $name is [$mterm getSigType] [$mterm getIoType], the port $sig_type $io_type"
  }
  if {$sig_type in {POWER GROUND}} {
    dict set supplies $name [lsort -unique $layers]
  }
}
dict for {name types} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    miss "port $name has no pin"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    miss "no supply pin $supply"
  } elseif {$::env(VIEW_SUPPLY_LAYER) ni [dict get $supplies $supply]} {
    miss "$supply has shapes on [dict get $supplies $supply], not on $::env(VIEW_SUPPLY_LAYER)"
  }
}

# obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
if {[dict size $obstructed] == 0} {
  miss "no obstruction"
}
puts "$label $pins pins against [dict size $ports] ports, supplies on $supplies, obstructions on [lsort [dict keys $obstructed]]"

if {$misses} {
  puts "$label FAIL ($misses)"
  exit 1
}
puts "$label PASS"
