# Place the result outputs' launching cells at their planned place
#
# The result bank lies midway between each bit's base pin (middle third of
# the south edge) and its ECO pin (eastern third), a sixth of the strip
# east of the base pin, so that either revision's pin is the same wire away
# (Architecture, floorplan; the project's check result_pins.py measures it,
# with a tolerance of a 24th of the strip). On fp9r6 every data, keep and
# last bit met it, but res_tvalid is launched by the result gate's AND
# (u_result_gate/_0_, which holds valid low through reset) placed by its
# synchronizer, 276.6 um from its midpoint (make check-top-physical, run
# mgu_top_repair_05). This step walks back from each result output through
# repeaters to the launching cell and moves a cell that lies beyond the
# tolerance to its midpoint, beside the bank (the median row of the bank's
# registers). The moved cells are listed in ::repair_moved_cells for the
# legalization, and their nets in ::port_align_dirty_nets for the reroute.
# Base revision only: the ECO revision moves the pins, not the bank.

namespace eval ::result_launch {
  proc is_repeater {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    return [expr {$inputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
  }

  proc run {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set sixth [expr {[$die dx] / 6.0}]
    set tolerance [expr {[$die dx] / 24.0}]
    set names {}
    for {set bit 0} {$bit < 768} {incr bit} { lappend names "res_tdata\[$bit\]" }
    for {set bit 0} {$bit < 96} {incr bit} { lappend names "res_tkeep\[$bit\]" }
    lappend names res_tlast res_tvalid
    set launches {}
    set rows {}
    foreach name $names {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
        error "result_launch: no placed port $name"
      }
      set box [[lindex [$term getBPins] 0] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set net [$term getNet]
      set inst ""
      while {$net ne "NULL"} {
        set drivers {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
          }
        }
        if {[llength $drivers] != 1} {
          error "result_launch: $name has [llength $drivers] drivers on [$net getName]"
        }
        set inst [[lindex $drivers 0] getInst]
        if {![is_repeater $inst]} break
        set next NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set next [$iterm getNet]
          }
        }
        set net $next
      }
      if {$inst eq ""} {
        error "result_launch: $name is not driven"
      }
      set cbox [$inst getBBox]
      set centre [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
      lappend launches [list $name $inst $centre [expr {$pin_x + $sixth}]]
      if {[[$inst getMaster] isSequential]} {
        lappend rows [$cbox yMin]
      }
    }
    if {[llength $rows] == 0} {
      error "result_launch: no result bit is launched by a register"
    }
    set rows [lsort -integer $rows]
    set bank_y [lindex $rows [expr {[llength $rows] / 2}]]
    set moved 0
    foreach entry $launches {
      lassign $entry name inst centre midway
      set offset [expr {$centre - $midway}]
      if {abs($offset) <= $tolerance} continue
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        puts [format "result_launch: %s launched by %s %.1f um from its midpoint, which is fixed" \
          $name [$inst getName] [expr {$offset / double($dbu)}]]
        continue
      }
      if {[lsearch -exact $::repair_moved_cells [$inst getName]] >= 0} continue
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {int($midway - $width / 2)}] $bank_y
      $inst setPlacementStatus PLACED
      lappend ::repair_moved_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend ::port_align_dirty_nets [$net getName]
        }
      }
      incr moved
      puts [format "result_launch: %s launched by %s %.1f um from its midpoint, moved to (%.1f, %.1f) um" \
        $name [$inst getName] [expr {$offset / double($dbu)}] [expr {$midway / double($dbu)}] [expr {$bank_y / double($dbu)}]]
    }
    puts "result_launch: [llength $launches] result outputs, $moved launching cells moved to their midpoint"
  }
}

if {![info exists ::repair_moved_cells]} {
  set ::repair_moved_cells {}
}
::result_launch::run
