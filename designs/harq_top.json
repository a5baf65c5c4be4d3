{
  "top": "harq_top",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/cbg_expand.sv",
    "rtl/cbg_track.sv",
    "rtl/clk_gate.sv",
    "rtl/desc_rmw.sv",
    "rtl/fb_build.sv",
    "rtl/fb_merge.sv",
    "rtl/grant_q.sv",
    "rtl/grant_route.sv",
    "rtl/grant_tab.sv",
    "rtl/harq_part.sv",
    "rtl/harq_top.sv",
    "rtl/input_skid.sv",
    "rtl/job_arb.sv",
    "rtl/job_disp.sv",
    "rtl/job_queue.sv",
    "rtl/llr_pipe.sv",
    "rtl/mbist_ctl.sv",
    "rtl/mbist_eng.sv",
    "rtl/mem_desc.sv",
    "rtl/mem_jobq.sv",
    "rtl/mem_result.sv",
    "rtl/occ_budget.sv",
    "rtl/occ_route.sv",
    "rtl/part_regs.sv",
    "rtl/ready_list.sv",
    "rtl/reg_file.sv",
    "rtl/reg_if.sv",
    "rtl/res_route.sv",
    "rtl/rst_bypass.sv",
    "rtl/rst_ctl.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram7_256x32.v",
      "sim/fakeregfile_64x64.v",
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/INVx1_ASAP7_75t_R.v",
      "sim/AO22x1_ASAP7_75t_R.v",
      "tb/harq_tb_pkg.sv",
      "tb/harq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +trace",
      "+test=latency",
      "+test=backpressure +seed=3",
      "+test=budget +seed=4",
      "+test=single",
      "+test=retx +trace",
      "+test=expiry +seed=7",
      "+test=urgent +seed=8",
      "+test=rst_core +seed=9",
      "+test=rst_reg +seed=10",
      "+test=regs",
      "+test=bist +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/harq_ref.py",
  "macros": [
    "harq_part",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/harq_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
