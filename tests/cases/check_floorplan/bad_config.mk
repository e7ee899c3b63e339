# Flow settings that miss the floorplan targets

TWTT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
TWTT_KIT ?= $(TWTT_ROOT)/build/twtt/kit

# design
export DESIGN_NAME = twtt
export DESIGN_NICKNAME = twtt
export PLATFORM = sky130hd
export FLOW_DIR = $(TWTT_ROOT)/flow
export SDC_FILE = $(TWTT_ROOT)/flow/flow.sdc
export FLOW_SDC = $(TWTT_ROOT)/flow/flow.sdc
export FUNC_SDC = $(TWTT_ROOT)/constraints/func.sdc

# SRAM views, with run-time copies of Liberty and LEF
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(TWTT_KIT)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(TWTT_KIT)/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# floorplan
export CORE_UTILIZATION_FREE = 50
export OUTLINE_ASPECT = 1.5
export CORE_MARGIN_UM = 5
export MACRO_HALO_UM = 10
export CHANNEL_A_UM = 20
export CHANNEL_C_MIN_UM = 40
export BAND_MIN_UM = 200
export GRT_GRID_UM = 6.9
export SRAM_EDGE_ABOVE_GRID_UM = 0.8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export REMOVE_ABC_BUFFERS = 0

# ADC pins and capture fences
export ADC_PIN_LAYER = met3
export ADC_PIN_PITCH_UM = 5.44
export ADC_RX_AT = 0.74
export ADC_LB_AT = 0.26
export CAPTURE_FENCE_UM = 50

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan
export SCAN_CORE_CHAINS = 5
export SCAN_BAND_UM = 40
export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export SIDE_PIN_PITCH_UM = 1.38
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export GRT_ADJUST_MET1 = 0.45
export GRT_ADJUST_MET2 = 0.45
export GRT_ADJUST_MET3 = 0.35
export GRT_ADJUST_MET4 = 0.1
export GRT_ADJUST_MET5 = 0.1
export SKIP_INCREMENTAL_REPAIR = 0

# finishing
export USE_FILL = 1
export SKIP_REPORT_METRICS = 1
