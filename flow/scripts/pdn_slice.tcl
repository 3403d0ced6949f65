# Slice power grid

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails and straps
# The M6 straps are the slice's supply pins, where the top's via stacks land.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# macros
# The SRAMs stand unrotated, so their M4 supply bars run across the M5 straps.
# With the core's M5 pairs alone (5.4 um), a list buffer (8.36 um wide) met
# one or two of them, and the slice's static drop was 1.70% on VDD and 1.35%
# on VSS against 1% at the list buffers (first whole sign-off run, run
# mgu_slice_route_04). Pairs every 1.35 um over each SRAM (1.5 um over the page bank's), tied to the M6
# straps, brought the drop in the project's own estimate on the placed
# slice (analyze_power_grid, TT, M6 straps as sources, run mgu_slice_ir_01)
# from 1.43% and 1.13% to 0.55% and 0.69%.
# The pitch differs by macro so that the last pair ends about 0.9 um
# inside the pin edge of a mirrored macro (pdngen counts the offset from
# the macro's west edge in every orientation).
foreach {grid cells pitch} {sram_page fakeram_256x64 1.5 sram_regfile fakeregfile_64x64 1.35} {
  define_pdn_grid -name $grid -voltage_domains {CORE} -macro -cells $cells \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid -layer {M5} -width {0.12} -spacing {0.072} -pitch $pitch -offset {0.3}
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
