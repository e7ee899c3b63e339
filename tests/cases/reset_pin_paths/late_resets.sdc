# Load the clocked reset register's output and the synchronizer's last stage with 1 pF each, as a
# layout that left either far from its loads would, so that the gate enables and the three pins miss.
foreach register {u_core_rst.srst_n* u_core_rst.stage2*} {
  set_load 1.0 [get_nets -of_objects [get_pins -of_objects [get_cells $register] -filter "direction == output"]]
}
