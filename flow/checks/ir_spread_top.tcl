# Static drop of the top's grid with each slice's current spread along it
# (ir_spread.sh runs this: one build session, then one solve session for
# each supply net).
#
# OpenROAD's drop analysis takes a hardened block's whole current in at one
# node at the block's centre, joined to each of its supply pin shapes at the
# centre column. The slice's supply pins are M6 straps across its whole
# width, so all of a slice's current then enters the top's grid through the
# M7 straps at the slice's centre. This check instead cuts each slice's pins
# into strips, one for each pair of the top's M7 straps (VDD and VSS) that
# cross the slice, as stand-in blocks of a scratch library, and gives each
# strip the share of the slice's power that the slice's own power profile
# (ir_spread_profile.tcl) puts in its columns. The slices stay in place,
# unpowered, so that their full-width straps still join the strips.
#
# IR_PHASE build: reads IR_DB, adds the strips (IR_MODE spread) or nothing
# (IR_MODE lumped: each slice stays one block, as the tool models it, for
# comparison), and writes a scratch database and the strips' power table to
# IR_OUT. The routed database itself is not written.
# IR_PHASE solve: reads that scratch database, gives every cell its power
# from IR_TOP_POWER (instance and total_w columns, as sign-off's
# power/instances.tsv has them), every strip its share and, when lumped,
# every slice IR_SLICE_MW, and runs analyze_power_grid on IR_NET with the
# top's own supply pins (the M9 straps) as sources.
# IR_REDUCED 1 leaves out the top's own cells and its rails and vias below
# M6, for a quick look at the slices' share of the drop only.
# Layer resistances: the platform's setRC.tcl and IR_LAYER_RC (M8, M9).
set phase $::env(IR_PHASE)
set mode $::env(IR_MODE)
set reduced [expr {[info exists ::env(IR_REDUCED)] && $::env(IR_REDUCED) eq "1"}]
set out_dir $::env(IR_OUT)
file mkdir $out_dir
if {$mode ni {spread lumped}} {
  puts "ir_spread: FAIL: IR_MODE is $mode, not spread or lumped"
  exit 1
}
if {$phase ni {build solve}} {
  puts "ir_spread: FAIL: IR_PHASE is $phase, not build or solve"
  exit 1
}
set scratch_db $out_dir/scratch_$mode.odb
set strip_table $out_dir/strips_$mode.tsv

# one cell library sets the units in which the layer resistances are given
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

if {$phase eq "build"} {
  read_db $::env(IR_DB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mgu_slice"} { lappend slices $inst }
  }
  if {[llength $slices] != 8} {
    puts "ir_spread: FAIL: [llength $slices] slice instances, not 8"
    exit 1
  }
  foreach inst $slices {
    if {[$inst getOrient] ne "R0"} {
      puts "ir_spread: FAIL: [$inst getName] is [$inst getOrient]; this check handles R0 only"
      exit 1
    }
  }

  # the slice's supply pin shapes, by net
  set slice_master [[lindex $slices 0] getMaster]
  set pin_xmin ""
  set pin_xmax ""
  foreach supply {VDD VSS} {
    set pin_boxes($supply) {}
    foreach mterm [$slice_master getMTerms] {
      if {[$mterm getName] ne $supply} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pin_boxes($supply) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$pin_xmin eq "" || [$box xMin] < $pin_xmin} { set pin_xmin [$box xMin] }
          if {$pin_xmax eq "" || [$box xMax] > $pin_xmax} { set pin_xmax [$box xMax] }
        }
      }
    }
    if {[llength $pin_boxes($supply)] == 0} {
      puts "ir_spread: FAIL: the slice has no $supply pin shapes"
      exit 1
    }
  }

  # the top's M7 straps of both nets: a VDD and a VSS strap closer than
  # 2 um make a pair, and the strips' edges lie halfway between pairs
  set strap_x {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "M7"} continue
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set strap_x [lsort -integer -unique $strap_x]
  set pairs {}
  for {set i 0} {$i + 1 < [llength $strap_x]} {incr i} {
    set a [lindex $strap_x $i]
    set b [lindex $strap_x [expr {$i + 1}]]
    if {$b - $a < 2 * $dbu} {
      lappend pairs [expr {($a + $b) / 2}]
      incr i
    }
  }
  if {[llength $pairs] < 16} {
    puts "ir_spread: FAIL: [llength $pairs] M7 strap pairs found"
    exit 1
  }

  # the slice's power profile, in 1 um columns from its origin
  set profile [open $::env(IR_PROFILE)]
  set columns {}
  while {[gets $profile line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line column watts
    if {![string is double -strict $watts]} {
      puts "ir_spread: FAIL: unparsed profile line: $line"
      exit 1
    }
    lappend columns $watts
  }
  close $profile
  set profile_total 0.0
  foreach watts $columns { set profile_total [expr {$profile_total + $watts}] }
  if {$profile_total <= 0.0} {
    puts "ir_spread: FAIL: empty profile"
    exit 1
  }
  proc profile_share {left right} {
    # share of the profile between left and right (um from the slice origin)
    global columns profile_total
    set sum 0.0
    for {set i [expr {int(floor($left))}]} {$i < $right && $i < [llength $columns]} {incr i} {
      if {$i < 0} continue
      set overlap [expr {min($right, $i + 1.0) - max($left, double($i))}]
      if {$overlap > 0} { set sum [expr {$sum + [lindex $columns $i] * $overlap}] }
    }
    return [expr {$sum / $profile_total}]
  }

  if {$reduced} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "mgu_slice"} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set level [[$via getBottomLayer] getRoutingLevel]
          } else {
            set level [[$box getTechLayer] getRoutingLevel]
          }
          if {$level < 6} { odb::dbSBox_destroy $box }
        }
      }
    }
    puts "ir_spread: reduced network: $removed cells and the rails below M6 left out"
  }

  set table [open $strip_table w]
  puts $table "# generated by flow/checks/ir_spread_top.tcl (build) from $::env(IR_DB) and $::env(IR_PROFILE)"
  puts $table "instance\tshare"
  set strip_count 0
  if {$mode eq "spread"} {
    set lib [odb::dbLib_create $db ir_strips $tech "/"]
    foreach inst $slices {
      set box [$inst getBBox]
      set sx [$box xMin]
      set sy [$box yMin]
      set sxmax [$box xMax]
      # strip edges within the pins' span; the end strips take the
      # profile's columns out to the slice's edges
      set span_left [expr {$sx + $pin_xmin}]
      set span_right [expr {$sx + $pin_xmax}]
      set edges [list $span_left]
      for {set i 0} {$i + 1 < [llength $pairs]} {incr i} {
        set edge [expr {([lindex $pairs $i] + [lindex $pairs [expr {$i + 1}]]) / 2}]
        if {$edge > $span_left + 2 * $dbu && $edge < $span_right - 2 * $dbu} { lappend edges $edge }
      }
      lappend edges $span_right
      set last [expr {[llength $edges] - 2}]
      set slice_share 0.0
      for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set from [expr {$i == 0 ? 0.0 : double($left - $sx) / $dbu}]
        set to [expr {$i == $last ? double($sxmax - $sx) / $dbu : double($right - $sx) / $dbu}]
        set share [profile_share $from $to]
        set name "ir_strip_[$inst getName]_$i"
        set master [odb::dbMaster_create $lib $name]
        $master setWidth [expr {$right - $left}]
        $master setHeight [expr {[$box yMax] - $sy}]
        $master setType BLOCK
        foreach supply {VDD VSS} {
          set mterm [odb::dbMTerm_create $master $supply INOUT [[$block findNet $supply] getSigType]]
          set mpin [odb::dbMPin_create $mterm]
          set shapes 0
          foreach pin_box $pin_boxes($supply) {
            lassign $pin_box layer x1 y1 x2 y2
            set a [expr {max($x1 + $sx, $left) - $left}]
            set b [expr {min($x2 + $sx, $right) - $left}]
            if {$b <= $a} continue
            odb::dbBox_create $mpin $layer $a $y1 $b $y2
            incr shapes
          }
          if {$shapes == 0} {
            puts "ir_spread: FAIL: strip $name holds no $supply pin shape"
            exit 1
          }
        }
        $master setFrozen
        set strip [odb::dbInst_create $block $master $name]
        $strip setOrigin $left $sy
        $strip setPlacementStatus FIRM
        foreach supply {VDD VSS} { [$strip findITerm $supply] connect [$block findNet $supply] }
        puts $table "$name\t$share"
        set slice_share [expr {$slice_share + $share}]
        incr strip_count
      }
      if {abs($slice_share - 1.0) > 1e-9} {
        puts "ir_spread: FAIL: the strips of [$inst getName] carry a share of $slice_share"
        exit 1
      }
    }
  }
  close $table
  write_db $scratch_db
  puts "ir_spread: build $mode: $strip_count strips over [llength $pairs] strap pairs, scratch database $scratch_db"
  exit 0
}

# solve
set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set slice_watts [expr {$::env(IR_SLICE_MW) * 1e-3}]
read_db $scratch_db
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(IR_LAYER_RC)
set block [ord::get_db_block]
if {[$block findNet $net_name] eq "NULL"} {
  puts "ir_spread: FAIL: no net $net_name"
  exit 1
}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set watts_of [dict create]

# the top's own cells (left out of a reduced network)
set top_watts 0.0
if {!$reduced} {
  set table [open $::env(IR_TOP_POWER)]
  set header [split [gets $table] "\t"]
  set name_at [lsearch $header instance]
  set power_at [lsearch $header total_w]
  if {$name_at < 0 || $power_at < 0} {
    puts "ir_spread: FAIL: the top's power table has no instance or total_w column"
    exit 1
  }
  set missing 0
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields $name_at]
    set watts [lindex $fields $power_at]
    if {![string is double -strict $watts]} {
      puts "ir_spread: FAIL: unparsed power on line: $line"
      exit 1
    }
    if {![dict exists $by_name $name]} {
      incr missing
      continue
    }
    dict set watts_of $name $watts
    set top_watts [expr {$top_watts + $watts}]
  }
  close $table
  if {$missing > 0} {
    puts "ir_spread: FAIL: $missing instances of the power table are not in the database"
    exit 1
  }
}

# slices and strips
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mgu_slice"} {
    dict set watts_of [$inst getName] [expr {$mode eq "lumped" ? $slice_watts : 0.0}]
    incr slice_count
  }
}
set strip_total 0.0
set table [open $strip_table]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "instance*" $line]} continue
  lassign [split $line "\t"] name share
  if {![string is double -strict $share] || ![dict exists $by_name $name]} {
    puts "ir_spread: FAIL: strip line not understood: $line"
    exit 1
  }
  dict set watts_of $name [expr {$share * $slice_watts}]
  set strip_total [expr {$strip_total + $share * $slice_watts}]
}
close $table
if {$mode eq "spread" && abs($strip_total - $slice_count * $slice_watts) > 1e-6 * $slice_watts} {
  puts "ir_spread: FAIL: strips carry [expr {$strip_total * 1e3}] mW for $slice_count slices"
  exit 1
}

foreach supply_net [$block getNets] {
  if {[$supply_net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $volts }
  if {[$supply_net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0 }
}
set scene [sta::cmd_scene]
dict for {name inst} $by_name {
  psm::set_inst_power $inst $scene [expr {[dict exists $watts_of $name] ? [dict get $watts_of $name] : 0.0}]
}
puts [format "ir_spread: solve %s %s%s: %d slices of %.3f mW, strips %.3f mW, top cells %.3f mW" \
  $net_name $mode [expr {$reduced ? " (reduced)" : ""}] $slice_count [expr {$slice_watts * 1e3}] \
  [expr {$strip_total * 1e3}] [expr {$top_watts * 1e3}]]
set stem $out_dir/${net_name}_$mode
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv
puts "ir_spread: done $net_name $mode"
