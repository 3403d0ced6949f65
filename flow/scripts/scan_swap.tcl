# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Remove a tie cell that has nothing left to drive
proc drop_idle_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Move a pin from a tie cell to scan_en
proc attach_to_enable {iterm enable_net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $enable_net
  if {$old ne "NULL"} {
    drop_idle_tie $old
  }
}

# Replace a flop by its scan twin
# odb swaps only masters with the same pins, so the twin is a new instance that
# takes over the flop's place, name and nets.
proc replace_flop {block inst twin enable_net} {
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $scan setLocation $x $y
  odb::dbInst_destroy $inst
  $scan rename $name
}

# Swap flops for their scan twins
# DFFHQN maps to the SDFH of the same drive and threshold voltage. Both have
# CLK, D and QN, and the twin adds SE and SI.
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    replace_flop $block $inst $twin $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend unscannable "[$inst getName] ($master)"
  }
}
if {[llength $unscannable]} {
  error "scan_swap: flops without a scan twin: [join [lrange $unscannable 0 9] {, }]"
}

# Connect the clock gates' test enable
# Yosys ties SE low. On scan_en, every gate passes the clock during shift.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    attach_to_enable [$inst findITerm SE] $enable_net
    incr gates
  }
}

puts "scan_swap: $swapped flops swapped to SDFH, $gates clock gates on scan_en"
