{
  "top": "prp_part",
  "files": [
    "rtl/prp_pkg.sv",
    "rtl/prp_correct.sv",
    "rtl/prp_lane.sv",
    "rtl/prp_light_scale.sv",
    "rtl/prp_mbist.sv",
    "rtl/prp_part.sv",
    "rtl/prp_part_atm.sv",
    "rtl/prp_part_issue.sv",
    "rtl/prp_part_range.sv",
    "rtl/prp_part_result.sv",
    "rtl/prp_part_write.sv",
    "rtl/prp_rate.sv",
    "rtl/prp_sched.sv",
    "rtl/prp_sqrt.sv",
    "rtl/prp_square_acc.sv",
    "rtl/prp_sram_128x64.sv",
    "rtl/prp_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prp_tb",
    "files": [
      "tb/prp_sram_watch_pkg.sv",
      "rtl/prp_atm.sv",
      "rtl/prp_clock_gate.sv",
      "rtl/prp_down.sv",
      "rtl/prp_eph.sv",
      "rtl/prp_merge.sv",
      "rtl/prp_regs.sv",
      "rtl/prp_reset_sync.sv",
      "rtl/prp_ring.sv",
      "rtl/prp_seq.sv",
      "rtl/prp_sram_256x32.sv",
      "rtl/prp_sram_64x256.sv",
      "rtl/prp_sync2.sv",
      "rtl/prp_top.sv",
      "rtl/prp_top_atm_mac.sv",
      "rtl/prp_traj.sv",
      "tb/prp_ref_pkg.sv",
      "tb/prp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle +sram_fault=u_part0.g_orbit,u_part0.u_g_orbit",
      "+test=ephupdate",
      "+test=backpressure",
      "+test=ring",
      "+test=restart",
      "+test=mbist",
      "+test=live",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prp_part/setup.tcl",
    "sdc": [
      "constraints/prp_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
