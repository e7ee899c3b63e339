# Tie cell padding

# Pad tie cells by one site on each side, because some neighbours break npc.2 against them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
