# Global route settings

source $::env(FLOW_DIR)/padding.tcl

# Derate the lower layers at global route only, since the placer would read them as cell inflation.
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)
set_global_routing_layer_adjustment met5 $::env(GRT_ADJUST_MET5)
