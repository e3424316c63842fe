{
  "top": "swf_top",
  "files": [
    "rtl/swf_top.v",
    "rtl/swf_regs.v",
    "rtl/swf_hset.v",
    "rtl/swf_xform.v",
    "rtl/swf_pred.v",
    "rtl/swf_look.v",
    "rtl/swf_refill.v",
    "rtl/swf_seq.v",
    "rtl/swf_banks.v",
    "rtl/swf_align.v",
    "rtl/swf_sram_256x64.v",
    "rtl/swf_rf_64x64.v",
    "rtl/swf_rf_128x64.v",
    "rtl/swf_clock_gate.v",
    "rtl/swf_sync.v",
    "rtl/swf_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lite_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "swf_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/swf_homographies.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cameras +seed=2",
      "+test=dram +seed=3",
      "+test=stalls +seed=4",
      "+test=swaps +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=lite_reset +seed=8",
      "+test=edges +seed=9",
      "+test=protocol +seed=10",
      "+test=random +seed=11",
      "+test=capacity,victim +seed=12,14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/swf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_window",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
