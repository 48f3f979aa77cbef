{
  "top": "array_top",
  "files": ["rtl/common/trumpeter_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/sync_2ff.sv", "rtl/common/reset_sync.sv",
            "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "rp_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rp_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "array_tb",
            "files": ["tb/edge_link.sv", "tb/reg_port_host.sv", "tb/array_tb.sv"],
            "inc": [], "data": ["tb/data"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=dyn_load", "+test=idle", "+test=two_tiles", "+test=reset_core",
                         "+test=reset_rp", "+test=reg_port", "+test=streams", "+test=ordering", "+test=refill",
                         "+test=bist", "+test=exchange"]},
  "spec": "doc/specification.rst",
  "model": "model/array.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/array_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Evaluation of the Raw Microprocessor", "Multicore Processors and Systems"]}
}
