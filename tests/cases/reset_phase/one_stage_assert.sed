# Feed the clocked reset's gate from stage2 in place of assert1, so that srst_n samples stage2 alone.
# Release 2.0's netlist gives that term an or2, release 2.1's a nand2b with released inverted on B.
/^ sky130_fd_sc_hd__or2_[0-9]* [^ ]* (\.A(\\u_core_rst\.assert1 ),$/s/\\u_core_rst\.assert1 /\\u_core_rst.stage2 /
/^ sky130_fd_sc_hd__nand2b_[0-9]* [^ ]* (\.A_N(\\u_core_rst\.assert1 ),$/s/\\u_core_rst\.assert1 /\\u_core_rst.stage2 /
# Release 2.3's layout (run 56) drives the term's nand2b from a repair buffer of assert1, net6545.
/^ sky130_fd_sc_hd__nand2b_[0-9]* [^ ]* (\.A_N(net6545),$/s/net6545/\\u_core_rst.stage2 /
