# Abstract of a routed level

puts "views_lef: abstract of $::env(VIEW_DESIGN) from $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)

# Block every occupied layer whole, so that the parent routes over the level
# only on layers that the level leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views_lef: wrote $::env(VIEW_LEF)"
