{
  "top": "tile",
  "files": ["rtl/common/trumpeter_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/sync_2ff.sv", "rtl/common/reset_sync.sv",
            "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "array_tb",
            "files": ["rtl/top/*.sv", "tb/edge_link.sv", "tb/reg_port_host.sv", "tb/array_tb.sv"],
            "instance": "dut.u_tile_0",
            "inc": [], "data": ["tb/data"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=dyn_load", "+test=idle", "+test=two_tiles", "+test=reset_core",
                         "+test=reset_rp", "+test=reg_port", "+test=streams", "+test=ordering", "+test=refill",
                         "+test=bist", "+test=exchange"]},
  "spec": "doc/specification.rst",
  "model": "model/array.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Evaluation of the Raw Microprocessor", "Multicore Processors and Systems"]}
}
