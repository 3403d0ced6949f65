# Balance the trunk's taps
#
# The tree builder builds one tree under each tap, so the taps' trees differ
# in depth with their sink counts (20 to 1,349), and nothing balances one tap
# against another. After the tree of run mgu_top_route_06 the result bank
# under tap 12 was clocked at about 650 ps and the registers under tap 7 at
# about 860 ps, and the port registers' spread failed every input and output
# budget counted from the mean. Each tap whose registers' mean arrival lies
# more than half a step before the latest tap's gets a chain of buffers
# between the tap and its tree, measured and topped up in a second pass.
# Needs the constraints read and parasitics estimated.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$delay_master eq "NULL"} {
  error "clock_balance_top: no BUFx4_ASAP7_75t_L"
}
set step_ps 18.0

proc ::balance_is_register {master} {
  set name [$master getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name] || [string match ASYNC_DFF* $name]}]
}

# Collect the register clock pins below a net, through buffers and gates
proc ::balance_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[::balance_is_register $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      # Follow clock buffers and gates only from their clock input
      set input [[$iterm getMTerm] getName]
      if {$input ne "A" && $input ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $pins
}

proc ::balance_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Find each tap and its registers
set taps {}
for {set index 0} {[set tap [$block findInst clk_trunk_tap_$index]] ne "NULL"} {incr index} {
  set net [[$tap findITerm Y] getNet]
  set pins [::balance_registers $net]
  if {[llength $pins] == 0} continue
  lappend taps [list $index $tap $pins]
}
if {[llength $taps] < 2} {
  error "clock_balance_top: [llength $taps] taps with registers"
}

# Insert or extend each tap's delay chain
proc ::balance_extend {tap count master} {
  set block [ord::get_db_block]
  set tap_net [[$tap findITerm Y] getNet]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set location [$tap getLocation]
  set from $tap_net
  set base [$tap getName]
  for {set link 0} {$link < $count} {incr link} {
    set serial 0
    while {[$block findInst ${base}_delay_$serial] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $master ${base}_delay_$serial]
    set net [odb::dbNet_create $block ${base}_delay_${serial}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set from $net
  }
  foreach iterm $loads {
    $iterm connect $from
  }
}

# Measure the step from the first pass, which aims short
set counts [lrepeat [llength $taps] 0]
for {set pass 1} {$pass <= 2} {incr pass} {
  set means {}
  foreach entry $taps {
    lappend means [::balance_mean [lindex $entry 2]]
  }
  if {$pass == 2} {
    set gained 0.0
    set links 0
    foreach before $first_means after $means count $counts {
      if {$count >= 2} {
        set gained [expr {$gained + $after - $before}]
        incr links $count
      }
    }
    if {$links > 0 && $gained / $links > 5.0} {
      set step_ps [expr {$gained / $links}]
    }
    puts [format "clock_balance_top: %.1f ps a buffer" $step_ps]
  }
  set first_means $means
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  set counts {}
  foreach entry $taps mean $means {
    lassign $entry index tap pins
    set scale [expr {$pass == 1 ? 0.8 : 1.0}]
    set count [expr {int(round($scale * ($latest - $mean) / $step_ps))}]
    puts [format "clock_balance_top: pass %d tap %d, %d registers at %.1f ps (latest %.1f), %d buffers added" \
      $pass $index [llength $pins] $mean $latest $count]
    if {$count > 0} {
      ::balance_extend $tap $count $delay_master
      incr added $count
    }
    lappend counts $count
  }
  estimate_parasitics -placement
  if {$added == 0} break
}

set means {}
foreach entry $taps {
  lappend means [::balance_mean [lindex $entry 2]]
}
puts [format "clock_balance_top: taps' mean register arrival %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
