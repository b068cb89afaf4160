{
 "top": "bpu_bank",
 "files": [
  "rtl/bpu_bank.sv",
  "rtl/bpu_bank_arbiter.sv",
  "rtl/bpu_bank_fill.sv",
  "rtl/bpu_bank_fill_lane.sv",
  "rtl/bpu_bank_gated_register.sv",
  "rtl/bpu_bank_init.sv",
  "rtl/bpu_bank_lookup.sv",
  "rtl/bpu_bank_row_block.sv",
  "rtl/bpu_bank_update.sv",
  "rtl/bpu_bank_wait_counter.sv",
  "rtl/bpu_sram_128x64.sv",
  "rtl/bpu_sram_256x128.sv",
  "rtl/bpu_sram_256x64.sv",
  "rtl/bpu_clock_gate.sv"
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
  "top": "bpu_tb",
  "files": [
   "views/sim/droop_sensor.v",
   "rtl/bpu.sv",
   "rtl/bpu_axi_slave.sv",
   "rtl/bpu_clock_divider.sv",
   "rtl/bpu_hash.sv",
   "rtl/bpu_history.sv",
   "rtl/bpu_region_tracker.sv",
   "rtl/bpu_registers.sv",
   "rtl/bpu_response.sv",
   "rtl/bpu_update_steer.sv",
   "tb/bpu_tb.sv",
   "tb/bpu_sram_clock_check.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_bank0",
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
 "model": "model/bpu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bpu_bank/config.tcl",
  "sdc": [
   "constraints/bpu_bank_func_900.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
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
