{
  "top": "cbr",
  "files": [
    "rtl/cbr_sync.sv",
    "rtl/cbr_clock_gate.sv",
    "rtl/cbr_reset_sync.sv",
    "rtl/cbr_tile_ram.sv",
    "rtl/cbr_lib_ram.sv",
    "rtl/cbr_queue_ram.sv",
    "rtl/cbr_input.sv",
    "rtl/cbr_detect.sv",
    "rtl/cbr_vqueue.sv",
    "rtl/cbr_mul.sv",
    "rtl/cbr_lane.sv",
    "rtl/cbr_patch.sv",
    "rtl/cbr_tilebuf.sv",
    "rtl/cbr_output.sv",
    "rtl/cbr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cbr_tb",
    "files": [
      "tb/cbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=counts",
      "+test=reset",
      "+test=reset_min",
      "+test=forward",
      "+test=bias",
      "+test=first +verilator+rand+reset+2",
      "+test=seams",
      "+test=interval"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cbr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cbr_func.sdc"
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