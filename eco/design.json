{
  "top": "swf_top",
  "files": [
    "build/eco/src/rtl/swf_top.v",
    "build/eco/src/rtl/swf_regs.v",
    "build/eco/src/rtl/swf_hset.v",
    "build/eco/src/rtl/swf_xform.v",
    "build/eco/src/rtl/swf_pred.v",
    "build/eco/src/rtl/swf_look.v",
    "build/eco/src/rtl/swf_refill.v",
    "build/eco/src/rtl/swf_seq.v",
    "build/eco/src/rtl/swf_banks.v",
    "build/eco/src/rtl/swf_align.v",
    "build/eco/src/rtl/swf_sram_256x64.v",
    "build/eco/src/rtl/swf_rf_64x64.v",
    "build/eco/src/rtl/swf_rf_128x64.v",
    "build/eco/src/rtl/swf_clock_gate.v",
    "build/eco/src/rtl/swf_sync.v",
    "build/eco/src/rtl/swf_reset_sync.v"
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
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/swf_eco_homographies.hex"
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
