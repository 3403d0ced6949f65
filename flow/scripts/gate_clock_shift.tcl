# Move delay from below a clock gate to above it, for its enable's setup
#
# The port alignment delays early port registers by buffers on their leaf
# nets, and under a clock gate those buffers stand below the gate. The gate
# itself then stays early: on fp9r2 the result lanes' gates (for example
# u_result/_6299__split6, ICGx4) took their clock at about 720 ps at SS,
# against 829.5 ps for the mean register, and res_tready, whose budget
# counts from the mean, missed their enables' setup by up to 23.9 ps (run
# mgu_top_repair_03). A gate whose enable misses setup and whose output
# drives a single delay buffer of the alignment gets, in rounds, that
# buffer removed and a buffer of the same kind put ahead of its clock pin,
# so that its registers keep their clock and the gate takes its own later.
# Hold on the enable falls by the buffer's delay, so a gate moves only while
# its enable's hold slack exceeds the buffer's slow-corner delay by 5 ps.
# Needs timing with parasitics and buffer_remove_db.tcl; adds buffers named
# delaybuf_gate_*, and appends the nets it changes to
# ::port_align_dirty_nets.

namespace eval ::gate_shift {
  variable block [ord::get_db_block]
  variable target [expr {[info exists ::env(TOP_GATE_SHIFT_SLACK_PS)] ? $::env(TOP_GATE_SHIFT_SLACK_PS) : 10.0}]
  variable rounds [expr {[info exists ::env(TOP_GATE_SHIFT_ROUNDS)] ? $::env(TOP_GATE_SHIFT_ROUNDS) : 4}]
  variable delay_cell BUFx4_ASAP7_75t_L
  variable added 0

  proc iterm_named {inst name} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $name} {
        return $iterm
      }
    }
    return NULL
  }

  proc run {} {
    variable block
    variable target
    variable rounds
    variable delay_cell
    variable added
    set moved 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set chosen {}
      foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set ena [get_pins -quiet "$name/ENA"]
        if {![llength $ena]} continue
        set setup [get_property $ena slack_max]
        set hold [get_property $ena slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
        if {$setup >= $target} continue
        set gclk [iterm_named $inst GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$gclk getNet] getITerms] {
          if {$iterm ne $gclk} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} continue
        set below [[lindex $loads 0] getInst]
        if {![string match *delaybuf_port* [$below getName]]} continue
        set a [get_pins "[$below getName]/A"]
        set y [get_pins "[$below getName]/Y"]
        set delay [expr {[get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]}]
        if {$hold - $delay <= 5.0} continue
        lappend chosen [list $inst $below]
      }
      puts "gate_shift: round $round, [llength $chosen] gates take a delay buffer from below to above"
      if {[llength $chosen] == 0} break
      foreach pair $chosen {
        lassign $pair inst below
        set survivor [::buffer_remove_db $below]
        if {$survivor ne ""} {
          lappend ::port_align_dirty_nets $survivor
        }
        set clk [iterm_named $inst CLK]
        set clk_net [[$clk getNet] getName]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net $clk_net -buffer_cell $delay_cell -load_pins [get_pins "[$inst getName]/CLK"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name [::fresh_name delaybuf_gate_]
        lappend ::port_align_dirty_nets $clk_net
        incr added
        incr moved
      }
    }
    puts "gate_shift: $moved delay buffers moved above their gates"
  }
}

::gate_shift::run
