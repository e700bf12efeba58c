{
  "top": "adrift_ce",
  "files": [
    "rtl/adrift_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/gold_seq.sv",
    "rtl/descramble.sv",
    "rtl/ingress.sv",
    "rtl/bank_xbar.sv",
    "rtl/est_store.sv",
    "rtl/despread.sv",
    "rtl/twiddle_rom.sv",
    "rtl/regfile.sv",
    "rtl/bfly_lane.sv",
    "rtl/fft_seq.sv",
    "rtl/denoise.sv",
    "rtl/smooth.sv",
    "rtl/result_mem.sv",
    "rtl/occ_ctrl.sv",
    "rtl/adrift_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adrift_ce_tb",
    "files": [
      "tb/adrift_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=settings",
      "+test=overlap",
      "+test=slow_reader",
      "+test=reset",
      "+test=errors",
      "+test=clipping",
      "+test=threshold",
      "+test=slots",
      "+test=reuse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adrift_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/adrift_ce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
