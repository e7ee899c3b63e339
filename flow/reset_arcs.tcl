# Reset arcs in every stage

# Time the registers' clear and preset arcs in each stage's session from its start, before the stage
# reads its constraints, which set the same variable.
set ::sta_preset_clear_arcs_enabled 1
