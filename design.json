{
  "top": "rxv_top",
  "files": [
    "rtl/rxv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/rx_ingress.sv",
    "rtl/seg_aligner.sv",
    "rtl/icrc_check.sv",
    "rtl/stream_delay.sv",
    "rtl/ctx_store.sv",
    "rtl/rc_check.sv",
    "rtl/desc_queue.sv",
    "rtl/event_counters.sv",
    "rtl/reg_bridge.sv",
    "rtl/pt_pipe.sv",
    "rtl/rxv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pt",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxv_tb",
    "files": [
      "tb/rxv_ref_pkg.sv",
      "tb/rxv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=checker +seed=4",
      "+test=b2b +seed=5",
      "+test=loads +seed=6",
      "+test=queue +seed=7",
      "+test=registers +seed=8",
      "+test=reset +seed=9",
      "+test=reset_min +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxv_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
