{
  "top": "tex_l1_bank",
  "files": [
    "rtl/tex_l1_pkg.sv",
    "rtl/tex_l1_bank.sv",
    "rtl/tex_l1_bank_*.sv",
    "rtl/tex_l1_ram_256x128.sv",
    "rtl/tex_l1_ram_32x46.sv",
    "rtl/tex_l1_bist_engine.sv",
    "rtl/tex_l1_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tex_l1_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/tex_l1.sv",
      "rtl/tex_l1_ahb_slave.sv",
      "rtl/tex_l1_bist_ctrl.sv",
      "rtl/tex_l1_core_ctrl.sv",
      "rtl/tex_l1_fill_port.sv",
      "rtl/tex_l1_lane.sv",
      "rtl/tex_l1_lane_select.sv",
      "rtl/tex_l1_lane_wave.sv",
      "rtl/tex_l1_miss_port.sv",
      "rtl/tex_l1_l2_req_port.sv",
      "rtl/tex_l1_regs.sv",
      "rtl/tex_l1_req_in.sv",
      "rtl/tex_l1_return_merge.sv",
      "rtl/tex_l1_station.sv",
      "rtl/tex_l1_tap.sv",
      "rtl/tex_l1_sync.sv",
      "rtl/tex_l1_reset_sync.sv",
      "rtl/tex_l1_rf_128x64.sv",
      "rtl/tex_l1_rf_64x64.sv",
      "tb/*.sv"
    ],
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
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tex_l1.py",
  "macros": [
    {"name": "fakeram_256x128"},
    {"name": "fakeram_32x46"},
    {"name": "fakeregfile_128x64", "model": ["rtl/models/fakeregfile_128x64.v"]},
    {"name": "fakeregfile_64x64", "model": ["rtl/models/fakeregfile_64x64.v"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/tex_l1_bank/config.mk", "sdc": ["constraints/tex_l1_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
