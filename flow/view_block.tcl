# Abstract of the routed block

read_db $::env(VIEW_ODB)
write_abstract_lef $::env(VIEW_OUT)/$::env(VIEW_DESIGN).lef
puts "Views: wrote $::env(VIEW_DESIGN).lef"
