# One slow core_clk leaf

# Slow one leaf buffer of the core_clk tree tenfold, as an undersized buffer would be.
set slow_leaf [lindex [get_cells clk_*_gate_leaf_*] 0]
set_timing_derate -late -cell_delay 10.0 $slow_leaf
