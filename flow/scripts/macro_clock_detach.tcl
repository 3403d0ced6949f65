# SRAM clock pins off the tree

# Estimate clock wires on M5
# The platform's clock wire estimate is the M1-heavy average (51 ohm/um), and
# the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked apart
# from the registers, so they are left out and hung on the register tree after.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "macro_clock_detach: [llength $::sram_clock_pins] SRAM clock pins detached"
