{
  "top": "rse",
  "files": [
    "rtl/rse_clock_gate.sv",
    "rtl/rse_booth_multiplier.sv",
    "rtl/rse_lane.sv",
    "rtl/rse_adder_tree.sv",
    "rtl/rse_accumulator.sv",
    "rtl/rse_queue.sv",
    "rtl/rse_result.sv",
    "rtl/rse_datapath.sv",
    "rtl/rse_iterator.sv",
    "rtl/rse_issue.sv",
    "rtl/rse_ctrl.sv",
    "rtl/rse_fill.sv",
    "rtl/rse_drain.sv",
    "rtl/rse_operand_ram.sv",
    "rtl/rse_result_ram.sv",
    "rtl/rse_regs.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "cfg_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rse_tb",
    "files": ["tb/rse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_lane",
      "+test=lone",
      "+test=random +seed=1",
      "+test=model",
      "+test=conflicts",
      "+test=errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
