{
  "top": "ims",
  "files": [
    "rtl/ims_pkg.sv",
    "rtl/ims_sync.sv",
    "rtl/ims_reset_sync.sv",
    "rtl/ims_clock_gate.sv",
    "rtl/ims_sram_256x128.sv",
    "rtl/ims_sram_256x64.sv",
    "rtl/ims_sram_64x28.sv",
    "rtl/ims_lane_geometry.sv",
    "rtl/ims_lane_shift.sv",
    "rtl/ims_lane_window.sv",
    "rtl/ims_lane_smooth.sv",
    "rtl/ims_lane_interp.sv",
    "rtl/ims_lane_planar.sv",
    "rtl/ims_satd.sv",
    "rtl/ims_best6.sv",
    "rtl/ims_lanes.sv",
    "rtl/ims_refstore.sv",
    "rtl/ims_seq.sv",
    "rtl/ims_part.sv",
    "rtl/ims_ring.sv",
    "rtl/ims_mpm_derive.sv",
    "rtl/ims_merge.sv",
    "rtl/ims_list_fifo.sv",
    "rtl/ims_ingest.sv",
    "rtl/ims_edge.sv",
    "rtl/ims_recon.sv",
    "rtl/ims_sched.sv",
    "rtl/ims_refdist.sv",
    "rtl/ims_mpm.sv",
    "rtl/ims.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9469,
      "target_ns": 0.9469
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ims_tb",
    "files": [
      "tb/ims_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 28,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=narrow",
      "+test=partial",
      "+test=flat",
      "+test=backpressure +seed=1",
      "+test=starved +seed=2",
      "+test=framing",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ims_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "ims_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ims/config.mk",
    "sdc": [
      "flow/ims/ims_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": 32768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
