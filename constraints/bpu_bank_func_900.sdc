# Bank partition, functional mode, 900 MHz speed grade
#
# The 850 MHz constraints at a core period of 1111 ps. The top keeps its 700 ps of each wire cycle,
# so the bank's share falls to 1111 - 700 - 35 = 376 ps (doc/partition_budgets.rst).
set core_period_ps 1111
source constraints/bpu_bank_func.sdc
