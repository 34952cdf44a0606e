{
  "top": "fbc_port",
  "files": [
    "rtl/lib/fbc_clock_gate.sv",
    "rtl/lib/fbc_reset_sync.sv",
    "rtl/lib/fbc_rf_64x64.sv",
    "rtl/lib/fbc_sram_256x64.sv",
    "rtl/lib/fbc_sram_64x28.sv",
    "rtl/lib/fbc_sync.sv",
    "rtl/port/fbc_async_fifo.sv",
    "rtl/port/fbc_deskew.sv",
    "rtl/port/fbc_deskew_lane.sv",
    "rtl/port/fbc_duty_loop.sv",
    "rtl/port/fbc_port.sv",
    "rtl/port/fbc_port_dp.sv",
    "rtl/port/fbc_port_regs.sv",
    "rtl/port/fbc_prbs7.sv",
    "rtl/port/fbc_rd_fifo.sv",
    "rtl/port/fbc_reg_bridge.sv",
    "rtl/port/fbc_sequencer.sv",
    "rtl/port/fbc_spine_if.sv",
    "rtl/port/fbc_wr_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dp_clk",
      "period_ns": 1.667,
      "target_ns": 1.667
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
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "rtl/core/fbc_apb_bridge.sv",
      "rtl/core/fbc_apb_regs.sv",
      "rtl/core/fbc_core.sv",
      "rtl/core/fbc_host_fe.sv",
      "rtl/core/fbc_spine_station.sv",
      "rtl/core/fbc_zq.sv",
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_model_pkg.sv",
      "tb/fbc_die_model.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_port[0].u_port",
    "plusargs": [
      "+test=workload",
      "+test=read_paths",
      "+test=write_pages",
      "+test=odd_bursts",
      "+test=deskew",
      "+test=duty_loop",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_sweep",
      "+test=zq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fbc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbc_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
