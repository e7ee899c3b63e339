# Reset arcs in every stage

# Time the registers' clear and preset arcs in each stage's session. The constraints turn them on,
# but the constraints that each stage writes for the next do not carry the setting.
set ::sta_preset_clear_arcs_enabled 1
