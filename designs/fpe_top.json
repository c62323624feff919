{
  "top": "fpe_top",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/fpe_lzc.sv",
    "rtl/fpe_prefix_add.sv",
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
    "rtl/fpe_part.sv",
    "rtl/fpe_sync.sv",
    "rtl/fpe_rst_sync.sv",
    "rtl/fpe_clkgate.sv",
    "rtl/fpe_rst_clocked.sv",
    "rtl/fpe_resets.sv",
    "rtl/fpe_sram_256x64.sv",
    "rtl/fpe_sram_256x48.sv",
    "rtl/fpe_axis_in.sv",
    "rtl/fpe_axis_out.sv",
    "rtl/fpe_bcast.sv",
    "rtl/fpe_drain.sv",
    "rtl/fpe_fp32.sv",
    "rtl/fpe_list_buf.sv",
    "rtl/fpe_mbist.sv",
    "rtl/fpe_regs.sv",
    "rtl/fpe_res_buf.sv",
    "rtl/fpe_tap.sv",
    "rtl/fpe_tgt_buf.sv",
    "rtl/fpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "axil_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpe_tb",
    "files": [
      "tb/fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fpe_top"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=cells",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=idle_host",
      "+test=stall",
      "+test=errors",
      "+test=axil +phase=0",
      "+test=axil +phase=1",
      "+test=reset_cross +phase=0 +seed=1",
      "+test=reset_cross +phase=1 +seed=2",
      "+test=bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "fpe_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fpe_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
