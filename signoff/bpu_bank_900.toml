# Jannu-BPU bank partition, 900 MHz speed grade
include = ["signoff/bpu_bank_900.limits.toml", "signoff/bpu_bank_common.toml"]
design = "designs/bpu_bank_900.json"

[[mode]]
name = "func"
sdc = ["constraints/bpu_bank_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_bank_shift.sdc"]

# Power at the workload at 1.111 ns: bank 0's enable duty predicts 20.61 mW at this clock
# (runs/speed_grade_900.rst, section "Power goals"), and the bound is 5% either side of it
[[goal]]
figure = "power_mw"
min = 19.58
max = 21.64
