# Bank global route

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
load_design $build/4_cts.odb {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells

# Route signals on M2 to M6 and the clock trunks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 $lower_layer_adjustment
set_global_routing_layer_adjustment M4-M6 $upper_layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# Repair on the routed wires: hold first, with the library's hold cells, so that setup repair
# finds no hold misses of its own to mend with plain buffers
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_hold
repair_timing -setup -setup_margin $route_setup_margin -few_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

# Check antennas on the routes
estimate_parasitics -global_routing
check_antennas -report_file $reports/antenna_global_route.rpt

write_db $build/5_1_global_route.odb
write_def $build/5_1_global_route.def
report_stage global_route
