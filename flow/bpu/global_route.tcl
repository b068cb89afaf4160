# Top global route

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set ::clock_tree_built 1
load_design $build/5_clock_tree.odb $timing_corners
bar_cells

# Route the clock above the crowded lower layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_hold
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement

write_db $build/6_global_route.odb
write_def $build/6_global_route.def
write_guides $build/6_global_route.guide
report_stage global_route
report_clock_tree global_route
