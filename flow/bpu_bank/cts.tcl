# Bank clock tree

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
load_design $build/3_detail_place.odb {SS FF}
read_constraints
bar_cells

# Estimate clock wires on M5, where the router takes them
set_wire_rc -clock -layer M5

# Build one tree for the registers and the SRAMs. The SRAM clock pins stay connected, because
# this tree builder gives each its own leaf at the depth of the register leaves. Taken off and
# hung on the tree afterwards, they lay 35 to 90 um from the nearest leaf and were clocked 80 to
# 200 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Show the SRAM clock arrivals beside the registers' mean
foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        puts [format "cts: %s %-28s %6.1f ps, registers' mean %6.1f ps" $corner [get_full_name $pin] \
            [clock_arrival $pin $corner] $mean]
    }
}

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
