{
  "top": "aec",
  "files": [
    "rtl/aec_reset_sync.sv",
    "rtl/aec_clock_gate.sv",
    "rtl/aec_ctx_ram.sv",
    "rtl/aec_line_ram.sv",
    "rtl/aec_unpack.sv",
    "rtl/aec_neighbor.sv",
    "rtl/aec_binarizer.sv",
    "rtl/aec_front.sv",
    "rtl/aec_ctx_store.sv",
    "rtl/aec_ctx_update.sv",
    "rtl/aec_range_coder.sv",
    "rtl/aec_packer.sv",
    "rtl/aec_engine.sv",
    "rtl/aec_intake.sv",
    "rtl/aec_merge.sv",
    "rtl/aec_monitor.sv",
    "rtl/aec_csr.sv",
    "rtl/aec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aec_tb",
    "files": [
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=boundary",
      "+test=words",
      "+test=errors",
      "+test=single",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=csr",
      "+test=uneven"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/aec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture Design of CABAC and MC for MPEG-4 AVC/H.264, section 3.3.2",
      "Area Reduction of H.264/AVC CAVLC Encoding Hardware, section 4.3.1"
    ]
  }
}
