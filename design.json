{
  "top": "huchen_vrf",
  "files": [
    "rtl/huchen_vrf.sv",
    "rtl/vrf_addr_gen.sv",
    "rtl/vrf_apb.sv",
    "rtl/vrf_bank_arb.sv",
    "rtl/vrf_bank_issue.sv",
    "rtl/vrf_bus_pipe.sv",
    "rtl/vrf_cfg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_cmd_buffer.sv",
    "rtl/vrf_control.sv",
    "rtl/vrf_operand_queue.sv",
    "rtl/vrf_part_table.sv",
    "rtl/vrf_read_xbar_half.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_sram.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_write_buffer.sv",
    "rtl/vrf_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huchen_vrf_tb",
    "files": [
      "tb/vrf_model.sv",
      "tb/huchen_vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=latency",
      "+test=table_write",
      "+test=illegal",
      "+test=core_reset",
      "+test=apb_reset,apb_reset_edge,apb_reset_held",
      "+test=reset_pulse,core_reset_apb,apb_then_core_reset",
      "+test=one_word,read_done",
      "+test=regmap,apb_pending"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vrf_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/huchen_vrf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RELOCATE: Register File Local Access Pattern Redistribution Mechanism for Power and Thermal Management in Out-of-Order Embedded Processor"
    ]
  }
}
