# Bank fill and final timing

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
load_design $build/5_3_hold.odb {SS FF}

# Fill every gap in the rows with plain fillers, which have no metal beyond the rails
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "final: $net has shapes that are not connected" }
}

# Save before extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Time the routed bank on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} { read_spef -corner $corner $build/6_final.spef }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew
report_stage final
report_sram_clocks final
