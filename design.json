{
  "top": "fennel_ldq",
  "files": [
    "rtl/ldq_pkg.sv",
    "rtl/ldq_sync.sv",
    "rtl/ldq_icg.sv",
    "rtl/ldq_clock_mux.sv",
    "rtl/ldq_clocks.sv",
    "rtl/ldq_table_ram.sv",
    "rtl/ldq_payload_ram.sv",
    "rtl/ldq_steer.sv",
    "rtl/ldq_dispatch.sv",
    "rtl/ldq_fast_picker.sv",
    "rtl/ldq_slow_queue.sv",
    "rtl/ldq_tracker.sv",
    "rtl/ldq_trainer.sv",
    "rtl/ldq_regs.sv",
    "rtl/ldq_mbist.sv",
    "rtl/fennel_ldq.sv"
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
    },
    {
      "port": "scan_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fennel_ldq_tb",
    "files": [
      "tb/fennel_ldq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=wakeup,starve +seed=2",
      "+test=miss_storm +seed=3",
      "+test=conflict +seed=4",
      "+test=timeout +seed=5",
      "+test=flush +seed=6",
      "+test=resets +seed=7",
      "+test=regs +seed=8",
      "+test=steer +seed=9",
      "+test=mbist +seed=10",
      "+test=mbist +seed=11 +ram_fault_32x46=0:45 +ram_fault_128x64=127:63",
      "+test=modes +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldq_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/fennel_ldq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}