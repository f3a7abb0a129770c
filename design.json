{
  "top": "cfp",
  "files": [
    "rtl/cfp_tables_pkg.sv",
    "rtl/cfp_sync.sv",
    "rtl/cfp_reset_sync.sv",
    "rtl/cfp_clock_gate.sv",
    "rtl/cfp_sram_256x128.sv",
    "rtl/cfp_cfg_ring.sv",
    "rtl/cfp_cfg_core.sv",
    "rtl/cfp_iq_in.sv",
    "rtl/cfp_bank_ctrl.sv",
    "rtl/cfp_lane.sv",
    "rtl/cfp_drain.sv",
    "rtl/cfp_norm.sv",
    "rtl/cfp_contrast.sv",
    "rtl/cfp_sigma.sv",
    "rtl/cfp_persist.sv",
    "rtl/cfp.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cfp_tb",
    "files": ["tb/cfp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=parity +seed=1",
      "+test=parity +seed=2",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=underrun +seed=1",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=reset +seed=1",
      "+test=drainreset +seed=1",
      "+test=fullscale +seed=1",
      "+test=first +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfp_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cfp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
