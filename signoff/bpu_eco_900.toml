# Jannu-BPU top level, release 1.5 (metal-only ECO), 900 MHz speed grade
include = ["signoff/bpu_900.limits.toml", "signoff/bpu_eco_common.toml"]
design = "eco/design_900.json"

# The bank's 900 MHz run, whose verdict and power the check of levels takes; -D bank_report=FILE names another
[vars]
bank_report = "build/signoff-bank-900/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func_900.sdc"]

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

# Power at the workload at 1.111 ns: the enable duty predicts 173.66 mW for the block at this clock
# (runs/speed_grade_900.rst, section "Power goals"), and the bound is 5% either side of it
[[goal]]
figure = "power_mw"
min = 164.97
max = 182.34
