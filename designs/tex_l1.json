{
  "top": "tex_l1",
  "files": ["rtl/tex_l1_pkg.sv", "rtl/tex_l1.sv", "rtl/tex_l1_[!p]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false},
    {"port": "cold_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tex_l1_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=peak",
      "+test=workload",
      "+test=misses",
      "+test=order",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=registers",
      "+test=bist",
      "+test=random +seed=1",
      "+test=stale_fill,reset_ready,reset_cold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tex_l1.py",
  "macros": [
    {"name": "tex_l1_bank"},
    {"name": "fakeram_256x128"},
    {"name": "fakeram_32x46"},
    {"name": "fakeregfile_128x64", "model": ["rtl/models/fakeregfile_128x64.v"]},
    {"name": "fakeregfile_64x64", "model": ["rtl/models/fakeregfile_64x64.v"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/tex_l1/config.mk", "sdc": ["constraints/tex_l1.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
