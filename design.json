{
  "top": "dgu",
  "files": [
    "rtl/dgu.v",
    "rtl/dgu_sel_in.v",
    "rtl/dgu_col_in.v",
    "rtl/dgu_compact.v",
    "rtl/dgu_unpack.v",
    "rtl/dgu_funnel.v",
    "rtl/dgu_arbiter.v",
    "rtl/dgu_dict_in.v",
    "rtl/dgu_sram.v",
    "rtl/dgu_return_xbar.v",
    "rtl/dgu_packer.v",
    "rtl/dgu_regs.v",
    "rtl/dgu_cdc.v",
    "rtl/dgu_counters.v",
    "rtl/dgu_sync.v",
    "rtl/dgu_reset_sync.v",
    "rtl/dgu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dgu_tb",
    "files": ["model/dgu_model.sv", "tb/dgu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=widths +seed=2",
      "+test=conflicts +seed=3",
      "+test=backpressure +seed=4",
      "+test=dictionary +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=register_reset +seed=8",
      "+test=latency +seed=9",
      "+test=widths +seed=10",
      "+test=backpressure +seed=11",
      "+test=throughput +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgu_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dgu_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
