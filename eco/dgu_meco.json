{
  "top": "dgu",
  "files": [
    "build/dgu-meco/src/rtl/dgu.v",
    "build/dgu-meco/src/rtl/dgu_sel_in.v",
    "build/dgu-meco/src/rtl/dgu_col_in.v",
    "build/dgu-meco/src/rtl/dgu_compact.v",
    "build/dgu-meco/src/rtl/dgu_unpack.v",
    "build/dgu-meco/src/rtl/dgu_funnel.v",
    "build/dgu-meco/src/rtl/dgu_arbiter.v",
    "build/dgu-meco/src/rtl/dgu_dict_in.v",
    "build/dgu-meco/src/rtl/dgu_sram.v",
    "build/dgu-meco/src/rtl/dgu_return_xbar.v",
    "build/dgu-meco/src/rtl/dgu_packer.v",
    "build/dgu-meco/src/rtl/dgu_regs.v",
    "build/dgu-meco/src/rtl/dgu_cdc.v",
    "build/dgu-meco/src/rtl/dgu_counters.v",
    "build/dgu-meco/src/rtl/dgu_sync.v",
    "build/dgu-meco/src/rtl/dgu_reset_sync.v",
    "build/dgu-meco/src/rtl/dgu_clock_gate.v"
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
    "files": ["build/dgu-meco/src/model/dgu_model.sv", "build/dgu-meco/src/tb/dgu_tb.sv"],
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
  "model": "build/dgu-meco/src/model/dgu_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dgu_eco_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
