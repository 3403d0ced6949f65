# Static IR drop estimate of the placed slice, to judge a power grid before routing
#
# Reads a placed slice at TT, legalizes it in memory, optionally rebuilds the
# grid from another PDN script (IR_PDN), and runs analyze_power_grid with the
# M6 straps as ideal sources and an input activity of 0.2. It is an estimate
# for comparing grids, not the sign-off figure (signoff's ir check reads
# the routed slice with its own power). Nothing is written back.
set libdir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $libdir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_211120.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}
read_liberty $libdir/fakeram_256x64.lib
read_liberty $libdir/fakeregfile_64x64.lib
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
  pdngen -ripup
  source $::env(IR_PDN)
  pdngen
  puts "ir_estimate: grid rebuilt from $::env(IR_PDN)"
}
detailed_placement
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
