# Abstract of the routed block

read_db $::env(VIEW_ODB)

# Block each layer over the whole die, because the grid and the wires leave no routing channel on met1 to met5.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(VIEW_DESIGN).lef
puts "Views: wrote $::env(VIEW_DESIGN).lef"
