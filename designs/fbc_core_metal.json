{
  "top": "fbc_core",
  "files": [
    "build/metal/src/rtl/lib/fbc_clock_gate.sv",
    "build/metal/src/rtl/lib/fbc_reset_sync.sv",
    "build/metal/src/rtl/lib/fbc_rf_64x64.sv",
    "build/metal/src/rtl/lib/fbc_sram_256x64.sv",
    "build/metal/src/rtl/lib/fbc_sram_64x28.sv",
    "build/metal/src/rtl/lib/fbc_sync.sv",
    "build/metal/src/rtl/port/fbc_async_fifo.sv",
    "build/metal/src/rtl/port/fbc_deskew.sv",
    "build/metal/src/rtl/port/fbc_deskew_lane.sv",
    "build/metal/src/rtl/port/fbc_duty_loop.sv",
    "build/metal/src/rtl/port/fbc_port.sv",
    "build/metal/src/rtl/port/fbc_port_dp.sv",
    "build/metal/src/rtl/port/fbc_port_regs.sv",
    "build/metal/src/rtl/port/fbc_prbs7.sv",
    "build/metal/src/rtl/port/fbc_rd_fifo.sv",
    "build/metal/src/rtl/port/fbc_reg_bridge.sv",
    "build/metal/src/rtl/port/fbc_sequencer.sv",
    "build/metal/src/rtl/port/fbc_spine_if.sv",
    "build/metal/src/rtl/port/fbc_wr_stage.sv",
    "build/metal/src/rtl/core/fbc_apb_bridge.sv",
    "build/metal/src/rtl/core/fbc_apb_regs.sv",
    "build/metal/src/rtl/core/fbc_core.sv",
    "build/metal/src/rtl/core/fbc_host_fe.sv",
    "build/metal/src/rtl/core/fbc_spine_station.sv",
    "build/metal/src/rtl/core/fbc_zq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dp_clk[0]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[1]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[2]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[3]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[4]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[5]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[6]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "dp_clk[7]",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/metal/src/tb/fbc_tb_pkg.sv",
      "build/metal/src/tb/fbc_model_pkg.sv",
      "build/metal/src/tb/fbc_die_model.sv",
      "build/metal/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_paths",
      "+test=write_pages",
      "+test=odd_bursts",
      "+test=deskew,prbs_count_training",
      "+test=duty_loop",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_sweep",
      "+test=zq",
      "+test=trim_mid_burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/fbc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fbc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbc_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_word_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
