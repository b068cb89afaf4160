# Top level, functional mode, 900 MHz speed grade
#
# The 850 MHz constraints at a core period of 1111 ps. Every port budget, the uncertainty and the
# derates stay in picoseconds, and the AXI clock stays the core clock divided by two (2222 ps).
set core_period_ps 1111
source constraints/bpu_func.sdc
