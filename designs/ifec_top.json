{
  "top": "ifec_top",
  "files": ["rtl/ifec_pkg.sv", "rtl/lib/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_lane", "period_ns": 0.8462, "target_ns": 0.8462},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_lane_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ifec_top_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/chase_cases.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=switch_back",
                 "+test=marker_faults",
                 "+test=relock_switch",
                 "+test=skew_relock",
                 "+test=resets",
                 "+test=registers",
                 "+test=tied_pending",
                 "+test=quick_relock",
                 "+test=quick_relock_plain",
                 "+test=offset_sweep",
                 "+test=valid_drop"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifec_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46", "ifec_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/ifec_top/config.tcl", "sdc": ["flow/ifec_top/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
