{
  "top": "ifec_lane",
  "files": ["rtl/ifec_pkg.sv", "rtl/lib/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_lane", "period_ns": 0.8462, "target_ns": 0.8462}
  ],
  "reset": {"port": "rst_lane_n", "active": "low", "sync": true},
  "bench": {
    "top": "ifec_top_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/chase_cases.hex"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload",
                 "+test=switch_back",
                 "+test=marker_faults",
                 "+test=relock_switch",
                 "+test=skew_relock",
                 "+test=resets",
                 "+test=registers",
                 "+test=tied_pending",
                 "+test=quick_relock_plain",
                 "+test=offset_sweep",
                 "+test=valid_drop"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifec_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/ifec_lane/config.tcl", "sdc": ["flow/ifec_lane/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
