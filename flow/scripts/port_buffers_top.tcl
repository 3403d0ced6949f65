# Result port buffers at their pins

# Move the buffer that drives each result pin to the pin, and leave the
# wire from its register to repair_design. Global placement kept 205 of the
# 866 buffers beside their registers, a sixth of the strip east of the pins,
# where a BUFx3 drove the whole wire with a 1,010 ps slew at the pin and
# res_tdata missed by 55.7 ps (trial fp6).
set block [ord::get_db_block]
set bottom [expr {[[$block getCoreArea] yMin] + round(0.54 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^res_t} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $bottom
  incr moved
}
puts "port_buffers_top: $moved result port buffers moved to their pins"
if {$moved < 600} {
  error "port_buffers_top: only $moved result port buffers found"
}
