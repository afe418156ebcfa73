{
  "top": "kpf_top",
  "files": [
    "rtl/kpf_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pcie_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "pcie_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kpf_tb",
    "files": ["tb/kpf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpf_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/kpf_func.sdc"]},
  "goal": {"figure": "bench_hit_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
