{
  "top": "srv6_gateway",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/lane_table_port.sv",
    "build/eco1/src/rtl/input_stage.sv",
    "build/eco1/src/rtl/vni_resolver.sv",
    "build/eco1/src/rtl/option_walker.sv",
    "build/eco1/src/rtl/srh_assembler.sv",
    "build/eco1/src/rtl/output_stage.sv",
    "build/eco1/src/rtl/gateway_lane.sv",
    "build/eco1/src/rtl/lane_counters.sv",
    "build/eco1/src/rtl/lane_access_stage.sv",
    "build/eco1/src/rtl/access_control.sv",
    "build/eco1/src/rtl/apb_bridge.sv",
    "build/eco1/src/rtl/srv6_gateway.sv"
  ],
  "inc": [],
  "defines": [
    "SRH_THIRD_TLV"
  ],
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
      "build/eco1/src/tb/srv6_gateway_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/final"
    ],
    "defines": [
      "SRH_THIRD_TLV"
    ],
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
      "+test=updates",
      "+test=mpls"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/gateway_model.py",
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
