# Top detailed route

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set ::clock_tree_built 1
load_design $build/6_global_route.odb $timing_corners

# Count the markers that the router left in its report
proc route_markers {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

# Route, and go on from the wires left where markers remain at the banks' pins
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $reports/detail_route_drc.rpt -droute_time_limit $route_time_limit \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set markers [route_markers $reports/detail_route_drc.rpt]
    puts "detail route: call $call left $markers markers"
    if {$markers == 0} break
}

write_db $build/7_detail_route.odb
write_def $build/7_detail_route.def
