{
  "top": "prp_top",
  "files": [
    "rtl/prp_pkg.sv",
    "rtl/prp_atm.sv",
    "rtl/prp_clock_gate.sv",
    "rtl/prp_correct.sv",
    "rtl/prp_down.sv",
    "rtl/prp_eph.sv",
    "rtl/prp_lane.sv",
    "rtl/prp_light_scale.sv",
    "rtl/prp_mbist.sv",
    "rtl/prp_merge.sv",
    "rtl/prp_part.sv",
    "rtl/prp_part_atm.sv",
    "rtl/prp_part_issue.sv",
    "rtl/prp_part_range.sv",
    "rtl/prp_part_result.sv",
    "rtl/prp_part_write.sv",
    "rtl/prp_rate.sv",
    "rtl/prp_regs.sv",
    "rtl/prp_reset_sync.sv",
    "rtl/prp_ring.sv",
    "rtl/prp_sched.sv",
    "rtl/prp_seq.sv",
    "rtl/prp_sqrt.sv",
    "rtl/prp_square_acc.sv",
    "rtl/prp_sram_128x64.sv",
    "rtl/prp_sram_256x32.sv",
    "rtl/prp_sram_256x64.sv",
    "rtl/prp_sram_64x256.sv",
    "rtl/prp_sync2.sv",
    "rtl/prp_top.sv",
    "rtl/prp_top_atm_mac.sv",
    "rtl/prp_traj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prp_tb",
    "files": [
      "tb/prp_sram_watch_pkg.sv",
      "tb/prp_ref_pkg.sv",
      "tb/prp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle +sram_fault=u_traj.u_sram,u_atm.u_sram_tropo,u_part1.g_orbit,u_part2.u_sram_clock",
      "+test=ephupdate",
      "+test=backpressure",
      "+test=ring",
      "+test=restart",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=live"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "prp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prp_top/setup.tcl",
    "sdc": [
      "constraints/prp_top.func.sdc"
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
