# Bank detailed route

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
load_design $build/5_1_global_route.odb {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells

# Route on the global routes, below the M6 blockages of the free tracks
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt \
    -droute_end_iter $route_iterations -or_seed 1

# Stop on violations that the router left
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} { error "route: $violations violations are left, see $reports/route_drc.rpt" }

# Check antennas
set antennas [check_antennas -report_file $reports/antenna_route.rpt]
if {$antennas > 0} { error "route: $antennas nets break the antenna rules" }

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
