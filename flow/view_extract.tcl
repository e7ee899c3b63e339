# Parasitics of one corner

read_lef $::env(VIEW_PLATFORM)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(VIEW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(VIEW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Extract the routed wires with the corner's rules, as sign-off does from the same DEF.
puts "Views: corner $::env(VIEW_CORNER), extraction rules [file tail $::env(VIEW_RC_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_OUT)/$::env(VIEW_DESIGN).$::env(VIEW_CORNER).spef
puts "Views: wrote $::env(VIEW_DESIGN).$::env(VIEW_CORNER).spef"
