# Slice clock pins off the tree builder's macro tree
#
# The tree builder put the eight slice clock pins on one "macro" tree with
# the 398 clock gates and balanced it against the register tree with the
# slices' insertion delay from their views (212 to 404 ps): it delayed the
# registers by 414 delay buffers, to 1,357 ps, with the gates about 650 ps
# earlier, and the gates' enables and the slices' outputs then failed by
# about 300 ps (run mgu_top_route_01). The pins come off before the tree, as
# the slice takes its SRAM clock pins off, and slice_clock_hang_top.tcl hangs
# them on the built tree at their insertion delay ahead of the registers.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "slice_clock_detach_top: [$inst getName] has no connected clk_core"
  }
  lappend ::slice_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::slice_clock_pins] != 8} {
  error "slice_clock_detach_top: [llength $::slice_clock_pins] slice clock pins found, 8 expected"
}
puts "slice_clock_detach_top: [llength $::slice_clock_pins] slice clock pins detached"
