# Unit top repair limits

# Hold every pin to the kit's 320 ps transition. The slice timing views set no
# limit on their inputs, so repair_design would leave the broadcasts to the
# eight slices unbuffered.
set_max_transition 320 [current_design]

# Free the test inputs for this step. Case analysis makes scan_en a constant,
# and repair_design would then leave its 25,000 loads on one driver.
unset_case_analysis [get_ports {scan_en test_mode}]

# Give the test inputs a buffer of their own: the port buffers of global
# placement skip inputs under case analysis, repair_design leaves a net that
# a port drives alone, and scan_en reached its 29,014 scan-flop pins
# unbuffered in global routing (run mgu_top_route_01). repair_design left it
# unbuffered behind this buffer too, so scan_en_tree_top.tcl builds its tree.
foreach port {scan_en test_mode} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    error "resize_top: no loads on $port"
  }
  set loads [llength [$net getITerms]]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${port}_root -net_name ${port}_tree
  puts "resize_top: $port buffered at its port, $loads loads"
}
# The buffer now drives scan_en's loads; the tool appends a number to the
# net's name, so the net is found from the port.
set root_buffer [[lindex [[[ord::get_db_block] findNet scan_en] getITerms] 0] getInst]
set ::scan_en_tree_net ""
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set ::scan_en_tree_net [[$iterm getNet] getName]
  }
}
source [file join [file dirname [info script]] scan_en_tree_top.tcl]
