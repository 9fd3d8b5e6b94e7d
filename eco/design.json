{
  "top": "viq",
  "files": [
    "build/eco1/rtl/viq_pkg.sv",
    "build/eco1/rtl/viq_clock_gate.sv",
    "build/eco1/rtl/viq_payload_ram.sv",
    "build/eco1/rtl/viq_cq_ram.sv",
    "build/eco1/rtl/viq_dispatch.sv",
    "build/eco1/rtl/viq_scalar_table.sv",
    "build/eco1/rtl/viq_cancel.sv",
    "build/eco1/rtl/viq_issue_bank.sv",
    "build/eco1/rtl/viq_commit_queue.sv",
    "build/eco1/rtl/viq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "viq_tb",
    "files": [
      "models/fakeregfile_32x46.v",
      "models/fakeregfile_64x64.v",
      "models/ICGx2_ASAP7_75t_L.v",
      "build/eco1/tb/viq_ref_model.sv",
      "build/eco1/tb/viq_tb_if.sv",
      "build/eco1/tb/viq_bench.sv",
      "build/eco1/tb/viq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resolve8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=deep +seed=1",
      "+test=deep +seed=2",
      "+test=reset",
      "+test=directed_a",
      "+test=directed_b",
      "+test=directed_c",
      "+test=directed_d"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/tb/viq_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/viq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
