# One late receive lane

# Slow the first cell after rx_q[4] eightfold, as a weak or misplaced input buffer would be.
set late_lane [get_pins -of_objects [get_nets {rx_q[4]}] -filter "direction==input"]
set_timing_derate -late -cell_delay 8.0 [get_cells -of_objects $late_lane]
