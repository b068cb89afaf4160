# Jannu-BPU bank partition: the part of the configuration that both speed grades share
#
# signoff/bpu_bank.toml (850 MHz) and signoff/bpu_bank_900.toml (900 MHz) include this file with their
# own locked limits. They time, simulate and judge the same netlist and layout, with the same port
# budgets: the top keeps 700 ps of each wire cycle at either grade (doc/partition_budgets.rst).

[files]
synth = "build/bpu_bank/synth/bpu_bank.v"
def = "build/bpu_bank/6_final.def"
gds = "build/bpu_bank/6_final.gds"

# The kit has typical views only, which the SDC derates by 10%
[[macro]]
name = "fakeram_256x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["views/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["views/sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["views/sim/fakeram_256x128.v"]

# Scan flops and chains are added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into two chains after the first placement"

# Bank-level runs that place an update and a starved claim cycle by cycle
[[extra_bench]]
top = "bpu_bank_tb"
files = ["tb/bpu_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=unmerged", "+test=starved", "+test=starved_fill"]

# Bank-level reset among back-to-back lookups, with rs_valid checked in every cycle until the
# tables are initialized again
[[extra_bench]]
top = "bpu_bank_reset_tb"
files = ["tb/bpu_bank_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_mid_lookup"]

# Budgets of the wire cycles on the top: 700 ps for the top, the rest of the period for the bank
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.700]
output_ns = [0.0, 0.700]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Faults of the design review's findings
[[fault]]
name = "merge_after_whole_table"
patch = "tests/faults/merge_after_whole_table.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "ignore_handover_count"
patch = "tests/faults/ignore_handover_count.patch"
fails = "bench:run/test=regions"

[[fault]]
name = "bimodal_dropped_without_group"
patch = "tests/faults/bimodal_dropped_without_group.patch"
fails = "bench:run/test=train"

[[fault]]
name = "no_merged_flags"
patch = "tests/faults/no_merged_flags.patch"
fails = "bench:run/test=regions"

# The bench check runs the top bench alone, so these run the bank bench's starved_fill themselves
[[fault]]
name = "starved_fill_passed_by_update"
patch = "tests/faults/starved_fill_passed_by_update.patch"
command = "make bank-bench BANK_TEST=starved_fill"
says = "fill not done"

[[fault]]
name = "starved_claim_dropped"
patch = "tests/faults/starved_claim_dropped.patch"
command = "make bank-bench BANK_TEST=starved_fill"
says = "fill not done"

# The read stage's valid bit kept through a reset. The top drops the stray result, so only the
# bank reset bench sees it.
[[fault]]
name = "lookup_reset_lost"
patch = "tests/faults/lookup_reset_lost.patch"
command = "make -f tb/bank_reset.mk bank-reset-bench"
says = "rs_valid high after the reset"

# Review finding R10: each SRAM clocked in every cycle. The check of the SRAM clock edges is bound
# into the macros only in its own runs, because the main bench must not reach inside the design.
[[fault]]
name = "sram_gate_always_on"
patch = "tests/faults/sram_gate_always_on.patch"
command = "make -f tb/sram_clock.mk sram-clock-rtl SRAM_CLOCK_TESTS=workload"
says = "with ce_in 0, expected 0"

[[fault]]
name = "sram_gate_enable_stuck"
patch = "tests/faults/sram_gate_enable_stuck.patch"
command = "make -f tb/sram_clock.mk sram-clock-rtl SRAM_CLOCK_TESTS=workload"
says = "with ce_in 0, expected 0"
