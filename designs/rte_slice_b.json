{
  "top": "rte_slice",
  "files": [
    "build/eco/rtl_b/rte_pkg.sv",
    "build/eco/rtl_b/rte_sram_256x128.sv",
    "build/eco/rtl_b/rte_sram_256x64.sv",
    "build/eco/rtl_b/rte_clock_gate.sv",
    "build/eco/rtl_b/rte_sync.sv",
    "build/eco/rtl_b/rte_reset_sync.sv",
    "build/eco/rtl_b/rte_slice_queue.sv",
    "build/eco/rtl_b/rte_slice_issue.sv",
    "build/eco/rtl_b/rte_slice_merge.sv",
    "build/eco/rtl_b/rte_slice_lookup.sv",
    "build/eco/rtl_b/rte_slice_ports.sv",
    "build/eco/rtl_b/rte_slice_sweep.sv",
    "build/eco/rtl_b/rte_slice.sv"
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
      "build/eco/rtl_b/rte_pkg.sv",
      "build/eco/rtl_b/rte_sram_256x128.sv",
      "build/eco/rtl_b/rte_sram_256x64.sv",
      "build/eco/rtl_b/rte_clock_gate.sv",
      "build/eco/rtl_b/rte_sync.sv",
      "build/eco/rtl_b/rte_reset_sync.sv",
      "build/eco/rtl_b/rte_planner_counter.sv",
      "build/eco/rtl_b/rte_planner_ingress.sv",
      "build/eco/rtl_b/rte_planner_egress.sv",
      "build/eco/rtl_b/rte_planner_fetch.sv",
      "build/eco/rtl_b/rte_planner_parser.sv",
      "build/eco/rtl_b/rte_planner_log.sv",
      "build/eco/rtl_b/rte_planner_expander.sv",
      "build/eco/rtl_b/rte_planner_response.sv",
      "build/eco/rtl_b/rte_planner.sv",
      "build/eco/rtl_b/rte_lookup.sv",
      "build/eco/rtl_b/rte_flip.sv",
      "build/eco/rtl_b/rte.sv",
      "tb/rte_tb_sram_pkg.sv",
      "tb/rte_model_pkg.sv",
      "tb/rte_stimulus_pkg.sv",
      "tb/rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "RTE_REVISION_B"
    ],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=same_word",
      "+test=batch",
      "+test=bank_gap",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_upd",
      "+test=reset_both",
      "+test=stall",
      "+test=static_add",
      "+test=pool_exceeded"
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