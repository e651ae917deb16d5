{
  "top": "acq_tile",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/tile/tile_input.sv",
    "rtl/tile/code_shift.sv",
    "rtl/tile/correlator_group.sv",
    "rtl/tile/energy_lane.sv",
    "rtl/tile/tile_reduce.sv",
    "rtl/tile/acq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/lib/synchronizer.sv",
      "rtl/lib/reset_synchronizer.sv",
      "rtl/lib/clock_divider.sv",
      "rtl/lib/test_clock_mux.sv",
      "rtl/lib/window_bank.sv",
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
      "rtl/top/acq_top.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_column[0].g_row[0].u_tile",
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
      "+test=virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
