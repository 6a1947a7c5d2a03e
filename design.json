{
  "top": "fretwork",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/fe_if.sv",
    "rtl/ref_gen.sv",
    "rtl/lane.sv",
    "rtl/writeback.sv",
    "rtl/image_sram.sv",
    "rtl/image_slice.sv",
    "rtl/peak_tracker.sv",
    "rtl/gaussian_fit.sv",
    "rtl/fsk_decoder.sv",
    "rtl/solver.sv",
    "rtl/report_queue.sv",
    "rtl/apb_regs.sv",
    "rtl/fretwork.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fretwork_tb",
    "files": [
      "tb/fretwork_model_pkg.sv",
      "tb/fretwork_pen_pkg.sv",
      "tb/fretwork_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=commit +seed=3",
      "+test=reset +seed=4",
      "+test=apb +seed=5",
      "+test=frames +seed=6",
      "+test=edges +seed=7",
      "+test=clip +seed=10",
      "+test=idle",
      "+test=quarter +seed=9",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fretwork_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 3000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}