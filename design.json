{
  "top": "becard_vtp",
  "files": [
    "rtl/vtp_sync.sv",
    "rtl/vtp_reset_sync.sv",
    "rtl/vtp_clock_gate.sv",
    "rtl/vtp_sram.sv",
    "rtl/vtp_divider.sv",
    "rtl/vtp_track_store.sv",
    "rtl/vtp_cand_store.sv",
    "rtl/vtp_intake.sv",
    "rtl/vtp_stream.sv",
    "rtl/vtp_lane_record.sv",
    "rtl/vtp_recip.sv",
    "rtl/vtp_lane.sv",
    "rtl/vtp_rank.sv",
    "rtl/vtp_sched.sv",
    "rtl/vtp_kinematics.sv",
    "rtl/vtp_formatter.sv",
    "rtl/vtp_config.sv",
    "rtl/vtp_status.sv",
    "rtl/vtp_ring.sv",
    "rtl/becard_vtp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "becard_vtp_tb",
    "files": [
      "tb/becard_vtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pairs",
      "+test=spacing",
      "+test=malformed",
      "+test=ring",
      "+test=ringreset",
      "+test=resets",
      "+test=port0",
      "+test=boundary",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtp_sim.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/becard_vtp/config.tcl",
    "sdc": [
      "constraints/becard_vtp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": 758
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
