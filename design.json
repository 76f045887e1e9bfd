{
  "top": "cdeq_slice",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_ram.sv",
    "rtl/coef_ram.sv",
    "rtl/cdc_fifo.sv",
    "rtl/addr_gen.sv",
    "rtl/block_ctrl.sv",
    "rtl/prefix_adder.sv",
    "rtl/row_sum.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/butterfly.sv",
    "rtl/post_mult.sv",
    "rtl/round_sat.sv",
    "rtl/power_round.sv",
    "rtl/twiddle_gen.sv",
    "rtl/beat_walker.sv",
    "rtl/bank_xbar.sv",
    "rtl/in_stage.sv",
    "rtl/out_stage.sv",
    "rtl/ahb_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/cdeq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdeq_tb",
    "files": [
      "tb/cdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lengths,pace",
      "+test=workload",
      "+test=short",
      "+test=random +seed=7",
      "+test=switch",
      "+test=ahb,scanflags",
      "+test=hreset,resets",
      "+test=mreset,pulse,flags",
      "+test=mismatch,breaks",
      "+test=random +case=switch +seed=3",
      "+test=random +case=lengths +seed=11",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdeq_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}