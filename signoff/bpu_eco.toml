# Jannu-BPU top level, release 1.5 (metal-only ECO)
include = ["signoff/bpu.limits.toml", "signoff/bpu_eco_common.toml"]
design = "eco/design.json"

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

# Release 1.4's power goal. Power at the workload with each SRAM clocked only when enabled: the enable duty predicts
# 163.96 mW for the block, the top's own cells and eight times bank 0 (runs/sram_clock_gating.rst),
# and the bound is 5% either side of it, well under 85% of release 1.1's 269.1 mW
[[goal]]
figure = "power_mw"
min = 155.76
max = 172.16
