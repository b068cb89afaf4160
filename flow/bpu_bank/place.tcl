# Bank placement

source flow/bpu_bank/config.tcl
source flow/bpu_bank/scan.tcl
source flow/bpu_bank/report.tcl
load_design $build/1_floorplan.odb
read_constraints
bar_cells

# Keep the port registers in a strip along the pin edge, between the wall columns
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + [ord::microns_to_dbu $port_strip]}]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [ord::microns_to_dbu $macro_halo]
set strip_west [$core xMin]
set strip_east [$core xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] >= $strip_top} continue
    if {[$box xMax] < $center} {
        set strip_west [expr {max($strip_west, [$box xMax] + $halo)}]
    } else {
        set strip_east [expr {min($strip_east, [$box xMin] - $halo)}]
    }
}
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region $strip_west [$core yMin] $strip_east $strip_top
set count 0
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    $region addInst $inst
    incr count
}
puts "place: $count port registers kept within $port_strip um of the pin edge"

# Place once to order the scan chains by location
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains

# Buffer the inputs, since some ports feed clock gate enables as well as their registers
buffer_ports -inputs

# Place again, driven by timing, from the first result
global_placement -skip_io -skip_initial_place -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# Keep a margin for the clock tree and the routed wires, which the placement does not see yet
repair_timing -setup -setup_margin $setup_margin
write_db $build/2_global_place.odb
write_def $build/2_global_place.def
report_stage global_place

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Stop unless each SRAM's clock gate stands beside the SRAM's clock pin. The placer puts it there,
# since the gate's output drives that pin alone. Moving the gates there by hand before legalizing
# gave the same distances and, in that one layout, 307 more hold buffers.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [$block findInst [string map {u_ram u_clock_gate.u_cell} [$inst getName]]]
    if {$gate eq "NULL"} { error "place: [$inst getName] has no clock gate" }
    set pin [[$inst findITerm clk] getBBox]
    set output [[$gate findITerm GCLK] getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$pin xCenter] - [$output xCenter]) + abs([$pin yCenter] - [$output yCenter])}]]
    puts [format "place: %s stands %.1f um from its SRAM's clock pin" [$gate getName] $distance]
    if {$distance > $gate_distance} { error "place: [$gate getName] is over $gate_distance um from its SRAM's clock pin" }
}

# Stop on an untimed endpoint, an illegal cell or macro, or an open supply
with_output_to_variable problems { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $problems] ne ""} { puts $problems; error "place: the constraints leave endpoints untimed" }
check_placement
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "place: $net has shapes that are not connected" }
}
write_db $build/3_detail_place.odb
write_def $build/3_detail_place.def
write_verilog $build/3_detail_place.v
report_stage detail_place
