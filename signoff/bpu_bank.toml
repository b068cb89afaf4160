# Jannu-BPU bank partition
include = ["signoff/bpu_bank.limits.toml", "signoff/bpu_bank_common.toml"]
design = "designs/bpu_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/bpu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_bank_shift.sdc"]

# Power at the workload with each SRAM clocked only when enabled: bank 0's enable duty predicts
# 19.46 mW (runs/sram_clock_gating.rst), and the bound is 5% either side of it, well under 85% of
# release 1.1's 32.6 mW
[[goal]]
figure = "power_mw"
min = 18.48
max = 20.43
