{
  "top": "fpe_part",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/fpe_lzc.sv",
    "rtl/fpe_sfconv.sv",
    "rtl/fpe_sfpack.sv",
    "rtl/fpe_sfmul.sv",
    "rtl/fpe_sfsq.sv",
    "rtl/fpe_posdiff.sv",
    "rtl/fpe_r2.sv",
    "rtl/fpe_rsqrt_table.sv",
    "rtl/fpe_rsqrt.sv",
    "rtl/fpe_force.sv",
    "rtl/fpe_quad.sv",
    "rtl/fpe_pipe.sv",
    "rtl/fpe_accum.sv",
    "rtl/fpe_sched.sv",
    "rtl/fpe_slots.sv",
    "rtl/fpe_part_drain.sv",
    "rtl/fpe_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.142, "target_ns": 7.142}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/partition.rst",
  "model": "model/fpe_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/part/config.mk", "sdc": ["constraints/fpe_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
