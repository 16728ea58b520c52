{
  "top": "resharder",
  "files": ["build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/slice/*.sv", "build/eco/src/rtl/top/*.sv"],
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
    "files": ["build/eco/src/model/resharder_model_pkg.sv", "build/eco/src/tb/resharder_tb_pkg.sv", "build/eco/src/tb/resharder_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=narrow", "+test=column", "+test=backpressure", "+test=credits", "+test=malformed +then=ring_buffer", "+test=reset +then=ring", "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+1", "+test=credit_reserve", "+test=random", "+test=random +seed=3", "+test=flit_merge"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/resharder_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "resharder_slice"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/resharder.func.sdc"]},
  "goal": {"figure": "bench_slice_output_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
