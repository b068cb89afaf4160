{
  "top": "bpu",
  "files": [
    "build/eco/src/rtl/bpu.sv",
    "build/eco/src/rtl/bpu_axi_slave.sv",
    "build/eco/src/rtl/bpu_clock_divider.sv",
    "build/eco/src/rtl/bpu_hash.sv",
    "build/eco/src/rtl/bpu_history.sv",
    "build/eco/src/rtl/bpu_region_tracker.sv",
    "build/eco/src/rtl/bpu_registers.sv",
    "build/eco/src/rtl/bpu_response.sv",
    "build/eco/src/rtl/bpu_update_steer.sv",
    "build/eco/src/rtl/droop_sensor.sv",
    "build/eco/src/rtl/bpu_bank.sv",
    "build/eco/src/rtl/bpu_bank_arbiter.sv",
    "build/eco/src/rtl/bpu_bank_fill.sv",
    "build/eco/src/rtl/bpu_bank_fill_lane.sv",
    "build/eco/src/rtl/bpu_bank_gated_register.sv",
    "build/eco/src/rtl/bpu_bank_init.sv",
    "build/eco/src/rtl/bpu_bank_lookup.sv",
    "build/eco/src/rtl/bpu_bank_row_block.sv",
    "build/eco/src/rtl/bpu_bank_update.sv",
    "build/eco/src/rtl/bpu_bank_wait_counter.sv",
    "build/eco/src/rtl/bpu_sram_128x64.sv",
    "build/eco/src/rtl/bpu_sram_256x128.sv",
    "build/eco/src/rtl/bpu_sram_256x64.sv",
    "build/eco/src/rtl/bpu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "build/eco/src/tb/bpu_tb.sv",
      "build/eco/src/tb/bpu_sram_clock_check.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=train",
      "+test=regions",
      "+test=loop",
      "+test=hot_bank",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=fills",
      "+test=tracker",
      "+test=groups",
      "+test=starve"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bpu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "bpu_bank",
    "droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu/settings.tcl",
    "sdc": [
      "constraints/bpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Look At The AMD Zen 2 Core",
      "AMD Zen 6 Architecture: Design Goals"
    ]
  }
}
