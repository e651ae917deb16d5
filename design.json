{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lib/clock_divider.sv",
    "rtl/lib/test_clock_mux.sv",
    "rtl/lib/window_bank.sv",
    "rtl/tile/tile_input.sv",
    "rtl/tile/code_shift.sv",
    "rtl/tile/correlator_group.sv",
    "rtl/tile/energy_lane.sv",
    "rtl/tile/tile_reduce.sv",
    "rtl/tile/acq_tile.sv",
    "rtl/top/adc_capture.sv",
    "rtl/top/sample_fifo.sv",
    "rtl/top/window_writer.sv",
    "rtl/top/window_reader.sv",
    "rtl/top/code_generator.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/presence.sv",
    "rtl/top/reduce_stage.sv",
    "rtl/top/detector.sv",
    "rtl/top/result_queue.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "adc_clk",
      "period_ns": 2.0032,
      "target_ns": 2.0032
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=detect",
      "+test=replay",
      "+test=backpressure",
      "+test=config",
      "+test=presence",
      "+test=realtime",
      "+test=reset_each",
      "+test=reset_sweep +verilator+rand+reset+0",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi",
      "+test=axi_reset_fill",
      "+test=virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x64",
    "acq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
