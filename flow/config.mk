# Layout settings of the twtt block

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
# Time the registers' clear and preset arcs in every stage that loads the design (flow/reset_arcs.tcl).
export PLATFORM_TCL = $(FLOW_DIR)/reset_arcs.tcl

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
export CORE_UTILIZATION_FREE = 45
export OUTLINE_ASPECT = 1.5
export CORE_MARGIN_UM = 10
export MACRO_HALO_UM = 10
export CHANNEL_A_UM = 40
export CHANNEL_C_MIN_UM = 40
export BAND_MIN_UM = 200
export GRT_GRID_UM = 6.9
export SRAM_EDGE_ABOVE_GRID_UM = 0.8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl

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
export SCAN_CORE_CHAINS = 6
export SCAN_BAND_UM = 40
export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export SIDE_PIN_PITCH_UM = 1.38
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
# Keep timing repair off the clock delay buffers, so that every ADC lane's port buffer becomes the
# same delay cell and the lanes' spread stays within the specification's 0.5 ns.
export DONT_USE_CELLS = sky130_fd_sc_hd__clkdlybuf4s*
export GPL_TIMING_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
# Buffer each data input beside its pin where its nearest load is farther away, and give each ADC
# lane the same delay cell in front of its capture flop (flow/port_buffers.tcl).
export POST_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PORT_BUFFER_DISTANCE_UM = 100
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4
export ADC_LANE_PORTS = rx_i[*] rx_q[*] rx_ovr lb_i[*] lb_q[*] lb_ovr
export ADC_LANE_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd3_1
# Keep each inferred gate's registers together (flow/place_gates.tcl), and set the weights back
# after global placement (flow/place_post.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export GATE_NET_WEIGHT = 16
# Move no output register beside its pin (flow/place_launch.tcl takes a list of ports). With the
# reset arcs timed, placement keeps the registers of lb_adc_en, mod_chip and mod_epoch near the core
# reset tree, and the pins fall 5.25, 4.83 and 4.92 ns after core_rst_n. Beside their pins, the
# tree's branches across the band left lb_adc_en at 6.02 ns and mod_chip at 5.64 ns, against the
# 6.5 ns bound and the 1.0 ns setup margin.
export LAUNCH_BESIDE_PINS =
# Keep a fifth of each slew and load limit in hand, since sign-off extracts about a tenth more wire
# load than the flow's estimate. Slew is repaired once more on the last global routes, because the
# reroutes after timing repair detoured long nets (an inv_2 driving 653 um of wire to a load 272 um
# away reached 1.105 ns at ss, run 39).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# spares
# Place clusters of spare cells, fixed and tied off, before global placement (flow/spares.tcl): one
# beside the clock trunk's head, a grid over the band and a row along each channel, so that every
# cell has a cluster within the reach.
export SPARE_CELLS = sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1
export SPARE_TIE_CELL = sky130_fd_sc_hd__conb_1
export SPARE_REACH_UM = 110
# Hold the spare clusters to a share of the netlist's standard-cell area. They sit on top of the 45%
# that the floorplan sizes the core for.
export SPARE_AREA_PCT = 2.2
export SPARE_SPAN_UM = 30
export SPARE_HEAD_PIN = core_clk
export SPARE_HEAD_CLEARANCE_UM = 20

# clock tree
# The tree builder first builds rx_fclk, lb_fclk and hclk, each as a whole, aiming at 0.2 ns at the
# register clock pins, which keeps them under 0.15 ns at the typical corner, with bounded skew. Then
# flow/clock_trunk.tcl builds core_clk: the ranging gate and the free clock's head at the pin, a
# riser for each to the band's middle, four spine segments, taps of at most 8 loads, and leaves of
# at most 14 sinks within 300 um of half-perimeter, with a delay buffer in front of the leaves of
# registers without a gate, a size larger beyond 120 um. Gates of more than 16 registers hang
# on the spine, and their buffer also drives any gates below them. flow/clock_pads.tcl pads the
# early leaves with up to three clkbuf_2 of about 0.15 ns each, towards the 90th percentile of the
# leaves' arrivals, and unpads or sizes up those more than 0.05 ns after it.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export RANGING_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_RISER_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_FREE_HEAD_CELL = sky130_fd_sc_hd__clkbuf_2
export CLOCK_SPINE_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_COLUMNS = 8
export CLOCK_TAP_MAX_LOADS = 8
export CLOCK_SPINE_SEGMENTS = 4
export CLOCK_DELAY_MAX_LEAVES = 6
export CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_8
export CLOCK_LEAF_MAX_SINKS = 14
export CLOCK_LEAF_CELLS = sky130_fd_sc_hd__clkbuf_4 6 sky130_fd_sc_hd__clkbuf_8 14
export CLOCK_GATED_NET_MIN_SINKS = 16
export CLOCK_GROUP_MAX_SPAN_UM = 300
export CLOCK_LEAF_WIDE_UM = 120
export CLOCK_PAD_CELL = sky130_fd_sc_hd__clkbuf_2
export CLOCK_PAD_STEP_NS = 0.15
export CLOCK_SIZE_UP_NS = 0.05
export CLOCK_PAD_MOST = 3
export CLOCK_PAD_TARGET_PCT = 90
# A clock gate whose registers span more than this (half perimeter), or that drives this many, drives
# them through a buffer (flow/gate_centres.tcl). The tap upper gates drive 13 and reached 152 ps at tt.
export CLOCK_GATE_BUFFER_SPAN_UM = 100
export CLOCK_GATE_BUFFER_SINKS = 12
export CLOCK_GATE_BUFFER_CELL = sky130_fd_sc_hd__clkbuf_8
export CLOCK_LEAF_SIZES = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_CELLS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ARGS = -max_skew 0.4 -max_slew 0.2 -apply_ndr half -buf_list {$(CTS_CELLS)} -root_buf sky130_fd_sc_hd__clkbuf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.15
# Repair setup towards 1.0 ns in hand, the release's aim for sign-off's extraction; with none in
# hand the first layouts of release 2.0 reached +0.04 ns there.
export SETUP_SLACK_MARGIN = 1.0

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# Pad the core_clk leaves once more on the detailed routes, timed with the kit's max extraction rules
# as the clock tree check times them (flow/drt_post.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_post.tcl
export CLOCK_PAD_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Derate met2 and met3 less than met1. The global router takes the band's middle and the mouth of
# channel C for full on met2 and met3 where the detailed router still has tracks, and leads horizontal
# nets in the band up or down to its edges. flow/grt_post.tcl routes every net again after the
# repairs, because their incremental reroutes went round u_tab_rx at any of these derates.
export GRT_ADJUST_MET1 = 0.45
export GRT_ADJUST_MET2 = 0.3
export GRT_ADJUST_MET3 = 0.3
export GRT_ADJUST_MET4 = 0.1
export GRT_ADJUST_MET5 = 0.1
export SKIP_INCREMENTAL_REPAIR = 0

# finishing
export USE_FILL = 1
export SKIP_REPORT_METRICS = 1

