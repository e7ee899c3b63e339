{
  "top": "twtt",
  "files": [
    "rtl/twtt_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/adc_capture.sv",
    "rtl/elastic_buffer.sv",
    "rtl/epoch_timer.sv",
    "rtl/ranging_clock.sv",
    "rtl/code_replica.sv",
    "rtl/front_end.sv",
    "rtl/corr_tap.sv",
    "rtl/corr_group.sv",
    "rtl/corr_bank.sv",
    "rtl/hist_ctrl.sv",
    "rtl/disc_divider.sv",
    "rtl/discriminator.sv",
    "rtl/kalman_adder.sv",
    "rtl/kalman_mac.sv",
    "rtl/kalman_divider.sv",
    "rtl/kalman_ring.sv",
    "rtl/kalman.sv",
    "rtl/regfile.sv",
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/twtt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "rx_fclk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "lb_fclk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "twtt_tb",
    "files": [
      "tb/twtt_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/adc_source.sv",
      "tb/twtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=latency",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=lb_restart",
      "+test=drift",
      "+test=cases +cases=near,slew,replica_phase,calibration,occupancy,block16,filter,filter_wide",
      "+test=slew_cross",
      "+test=cal_clear,ranging_restart",
      "+test=partner_reach,idle_gate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/generate.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": 36000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}