# Jannu-BPU top level
include = ["signoff/bpu.limits.toml", "signoff/bpu_common.toml"]
design = "design.json"

# The bank run whose verdict and power the check of levels takes; -D bank_report=FILE names another
[vars]
bank_report = "build/signoff-bank/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# The bank, hardened once and placed eight times. A run can name another folder of its
# views with -D bank_views=FOLDER and another GDS with -D bank_gds=FILE.
[[macro]]
name = "bpu_bank"
lef = "$bank_views/bpu_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/bpu_bank_ss.lib", typical = "$bank_views/bpu_bank_tt.lib", fast = "$bank_views/bpu_bank_ff.lib" }
report = "$bank_report"

# Power at the workload with each SRAM clocked only when enabled: the enable duty predicts
# 163.96 mW for the block, the top's own cells and eight times bank 0 (runs/sram_clock_gating.rst),
# and the bound is 5% either side of it, well under 85% of release 1.1's 269.1 mW
[[goal]]
figure = "power_mw"
min = 155.76
max = 172.16

# The faults that both grades share are in signoff/bpu_common.toml. These two lay out or analyse
# the power grid again, which does not depend on the grade, so they run at 850 MHz only.

# Review finding R7: each rail fed only every 150 um. The fault writes the thinned feed points
# into the shared configuration and runs the power and drop checks again in the copy, where they
# find the bank's run. About 35 minutes.
[[fault]]
name = "sparse_bump_feed"
patch = "tests/faults/sparse_bump_feed.patch"
build = "python3 scripts/power_sources.py build/bpu/power_sources.toml signoff/bpu_common.toml"
command = "signoff run signoff/bpu.toml --only power,ir -j 4 --out build/signoff-top"
says = "FAIL  ir"
needs = ["build/bpu/8_final.def", "build/bpu/8_final.gds", "build/bpu/synth/bpu.v"]
release = true

# Review finding R8: a single via stack to the sensor's M4 pins. The fault lays out the top
# again with one strap per rail over the sensor on M5, M6 and M7, makes the power table and
# parasitics in the copy, and runs the sensor check. About 35 minutes.
[[fault]]
name = "single_sensor_stack"
patch = "tests/faults/single_sensor_stack.patch"
build = "make final-top"
command = "signoff run signoff/bpu.toml --only power,parasitics -j 4 --out build/signoff-top && make sensor-check TOP_DB=build/bpu/8_final.odb SIGNOFF_TOP=build/signoff-top"
says = "FAIL  drop/VSS"
needs = ["build/bpu/synth/bpu.v", "build/bpu/8_final.odb", "build/bpu_bank/6_final.odb", "build/bpu_bank/6_final.spef",
         "build/bpu_bank/6_final.v", "build/bpu/8_final.def", "build/bpu/8_final.gds"]
release = true
