# Feed the clocked reset's OR from stage2 in place of assert1, so that srst_n samples stage2 alone.
/^ sky130_fd_sc_hd__or2_[0-9]* [^ ]* (\.A(\\u_core_rst\.assert1 ),$/s/\\u_core_rst\.assert1 /\\u_core_rst.stage2 /
