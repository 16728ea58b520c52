{
  "top": "resharder_slice",
  "files": ["build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "resharder_tb",
    "files": ["build/eco/src/rtl/top/*.sv", "build/eco/src/rtl/macros/fakeregfile_128x64.sv", "build/eco/src/model/resharder_model_pkg.sv", "build/eco/src/tb/resharder_tb_pkg.sv", "build/eco/src/tb/resharder_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=narrow", "+test=column", "+test=backpressure", "+test=credits", "+test=malformed +then=ring_buffer", "+test=reset +then=ring", "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+1", "+test=credit_reserve", "+test=random", "+test=random +seed=3", "+test=flit_merge"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/resharder_model_pkg.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/resharder_slice.func.sdc"]},
  "goal": {"figure": "bench_slice_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
