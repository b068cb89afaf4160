# Bank clock tree

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
load_design $build/3_detail_place.odb {SS FF}
read_constraints
bar_cells

# Estimate clock wires on M5, where the router takes them
set_wire_rc -clock -layer M5

# Build one tree for the registers and the SRAMs. Each SRAM clock pin hangs behind its clock gate,
# and the tree balances the branch behind the gate against the register leaves, so the gate's own
# delay counts as its sink's insertion delay and the SRAM pin lands at the registers' mean. Taken
# off and hung on the tree afterwards, the SRAM pins of an earlier run lay 35 to 90 um from the
# nearest leaf and were clocked 80 to 200 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Show each SRAM clock pin's latency against the registers' mean
report_sram_clocks cts

# Repair setup, and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/4_cts.odb
write_def $build/4_cts.def
report_stage cts
