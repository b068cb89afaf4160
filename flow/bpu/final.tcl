# Top fill and final checks

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set ::clock_tree_built 1
load_design $build/7_hold.odb $timing_corners

# Fill every gap in the rows and join the fill's supply pins
filler_placement $fill_cells
global_connect
check_placement

# Stop on antenna faults, open wires or routing markers
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} { error "final: $antennas antenna violations" }
with_output_to_variable text { detailed_route -check_only -output_drc $reports/final_drc.rpt }
puts $text
if {![regexp {Number of violations = (\d+)} $text -> markers]} { error "final: the router's check gave no count" }
if {$markers > 0} { error "final: $markers routing markers, listed in $reports/final_drc.rpt" }
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} { error "final: $net has shapes that are not connected" }
}

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# Time the routed wires by the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage final
report_clock_tree final
