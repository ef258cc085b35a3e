{
  "top": "celle_ec",
  "files": [
    "rtl/ec_arith_pkg.sv",
    "rtl/celle_ec.sv",
    "rtl/ec_align.sv",
    "rtl/ec_align_smp.sv",
    "rtl/ec_async_fifo.sv",
    "rtl/ec_booth_encode.sv",
    "rtl/ec_booth_mult.sv",
    "rtl/ec_cancel.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_coef.sv",
    "rtl/ec_config.sv",
    "rtl/ec_csa_tree.sv",
    "rtl/ec_history.sv",
    "rtl/ec_kernel.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_lane_array.sv",
    "rtl/ec_lms.sv",
    "rtl/ec_passthrough.sv",
    "rtl/ec_product.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_round_sat.sv",
    "rtl/ec_sequencer.sv",
    "rtl/ec_sram_2048x39.sv",
    "rtl/ec_sram_256x128.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_twiddle_rom.sv",
    "rtl/ec_tx_capture.sv",
    "rtl/ec_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "smp_clk",
      "period_ns": 4.8828,
      "target_ns": 4.8828
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_celle_ec",
    "files": [
      "tb/tb_celle_ec.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cancel",
      "+test=lms",
      "+test=edges",
      "+test=timestamps",
      "+test=collisions",
      "+test=core_reset",
      "+test=smp_reset",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=hold",
      "+test=lms_symbol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/celle_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/celle_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
