{
  "top": "bagan_jc_lr",
  "files": [
    "build/long_reach_reset_hold/src/rtl/jc_sync.sv",
    "build/long_reach_reset_hold/src/rtl/jc_reset_sync.sv",
    "build/long_reach_reset_hold/src/rtl/jc_flag_sync.sv",
    "build/long_reach_reset_hold/src/rtl/jc_ram_eb.sv",
    "build/long_reach_reset_hold/src/rtl/jc_ram_db.sv",
    "build/long_reach_reset_hold/src/rtl/jc_lane_wr.sv",
    "build/long_reach_reset_hold/src/rtl/jc_lane_rd.sv",
    "build/long_reach_reset_hold/src/rtl/jc_hilbert.sv",
    "build/long_reach_reset_hold/src/rtl/jc_cordic.sv",
    "build/long_reach_reset_hold/src/rtl/jc_unwrap.sv",
    "build/long_reach_reset_hold/src/rtl/jc_phase.sv",
    "build/long_reach_reset_hold/src/rtl/jc_regressor.sv",
    "build/long_reach_reset_hold/src/rtl/jc_tmf.sv",
    "build/long_reach_reset_hold/src/rtl/jc_delay_buf.sv",
    "build/long_reach_reset_hold/src/rtl/jc_farrow.sv",
    "build/long_reach_reset_hold/src/rtl/jc_status.sv",
    "build/long_reach_reset_hold/src/rtl/jc_regs.sv",
    "build/long_reach_reset_hold/src/rtl/jc_crossing.sv",
    "build/long_reach_reset_hold/src/rtl/bagan_jc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.66666,
      "target_ns": 1.66666
    },
    {
      "port": "clk_adc_x",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "clk_adc_y",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "clk_adc_c",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_x_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_y_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_c_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bagan_jc_tb",
    "files": [
      "build/long_reach_reset_hold/src/tb/jc_tb_pkg.sv",
      "build/long_reach_reset_hold/src/tb/bagan_jc_tb.sv"
    ],
    "inc": [
      "build/long_reach_reset_hold/src/tb",
      "derivative/long_reach"
    ],
    "data": [
      "tests/cases/bench",
      "tests/cases/terr_invert",
      "tests/cases/control_align",
      "tests/cases/long_reach",
      "tests/cases/crossing"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tone",
      "+test=align",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=status",
      "+test=control_align",
      "+test=lr_delay_sweep",
      "+test=lr_delay_change +before=reset_cfg_hold,delay_step",
      "+test=lr_lag160",
      "+test=crossing_latency",
      "+test=crossing_core_reset",
      "+test=crossing_read_after_write +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/long_reach_reset_hold/src/model/jc_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
