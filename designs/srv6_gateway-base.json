{
  "top": "srv6_gateway",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane_table_port.sv",
    "rtl/input_stage.sv",
    "rtl/vni_resolver.sv",
    "rtl/option_walker.sv",
    "rtl/srh_assembler.sv",
    "rtl/output_stage.sv",
    "rtl/gateway_lane.sv",
    "rtl/lane_counters.sv",
    "rtl/lane_access_stage.sv",
    "rtl/access_control.sv",
    "rtl/apb_bridge.sv",
    "rtl/srv6_gateway.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srv6_gateway_tb",
    "files": [
      "tb/srv6_gateway_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/base"
    ],
    "defines": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=walker",
      "+test=stalls",
      "+test=interlock",
      "+test=capture",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=resets +period_ns=10 +apb_period_ns=10",
      "+test=registers",
      "+test=updates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gateway_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
