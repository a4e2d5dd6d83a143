{
  "top": "ims_part",
  "files": [
    "rtl/ims_pkg.sv",
    "rtl/ims_clock_gate.sv",
    "rtl/ims_sram_256x128.sv",
    "rtl/ims_lanes.sv",
    "rtl/ims_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9469, "target_ns": 0.9469}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/ims_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/ims_part/config.mk", "sdc": ["flow/ims_part/ims_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
