{
  "top": "tpf",
  "files": [
    "rtl/tpf_sync.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_sram_64x64.sv",
    "rtl/tpf_divider.sv",
    "rtl/tpf_lane.sv",
    "rtl/tpf_cell_buffer.sv",
    "rtl/tpf_reduce.sv",
    "rtl/tpf_sequencer.sv",
    "rtl/tpf_fit.sv",
    "rtl/tpf_output.sv",
    "rtl/tpf_revision.sv",
    "rtl/tpf_ring.sv",
    "rtl/tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tpf_tb",
    "files": ["models/fakeregfile_64x64.sv", "tb/tpf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "defines": {"TPF_TOP": "tpf", "TPF_LANES": 12, "TPF_CHAINS": 16, "TPF_CASES": "\"tests/cases\""},
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=corners",
      "+test=reset_mix",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=slots",
      "+test=counter_reset",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpf_model.c",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tpf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
