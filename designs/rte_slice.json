{
  "top": "rte_slice",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_sram_256x128.sv",
    "rtl/rte_sram_256x64.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_sync.sv",
    "rtl/rte_reset_sync.sv",
    "rtl/rte_slice_queue.sv",
    "rtl/rte_slice_issue.sv",
    "rtl/rte_slice_merge.sv",
    "rtl/rte_slice_lookup.sv",
    "rtl/rte_slice_ports.sv",
    "rtl/rte_slice_sweep.sv",
    "rtl/rte_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rte_tb",
    "files": [
      "rtl/rte_pkg.sv",
      "rtl/rte_sram_256x128.sv",
      "rtl/rte_sram_256x64.sv",
      "rtl/rte_clock_gate.sv",
      "rtl/rte_sync.sv",
      "rtl/rte_reset_sync.sv",
      "rtl/rte_planner_counter.sv",
      "rtl/rte_planner_ingress.sv",
      "rtl/rte_planner_egress.sv",
      "rtl/rte_planner_fetch.sv",
      "rtl/rte_planner_parser.sv",
      "rtl/rte_planner_log.sv",
      "rtl/rte_planner_expander.sv",
      "rtl/rte_planner_response.sv",
      "rtl/rte_planner.sv",
      "rtl/rte_lookup.sv",
      "rtl/rte_flip.sv",
      "rtl/rte.sv",
      "tb/rte_tb_sram_pkg.sv",
      "tb/rte_model_pkg.sv",
      "tb/rte_stimulus_pkg.sv",
      "tb/rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=same_word",
      "+test=commits",
      "+test=batch",
      "+test=bank_gap",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_upd",
      "+test=reset_both",
      "+test=stall",
      "+test=reset_sweep"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rte_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rte_slice/config.mk",
    "sdc": [
      "constraints/rte_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}