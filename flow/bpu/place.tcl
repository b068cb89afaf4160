# Top placement

source flow/bpu/settings.tcl
source flow/bpu_bank/scan.tcl
source flow/bpu/report.tcl
source flow/bpu/scan.tcl
load_design $build/2_power_grid.odb
bar_cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set banks [banks_in_order]

# Keep the fetch, prediction and update port registers in the west strip
set west_inputs {}
set west_outputs {}
foreach pattern $west_ports {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} { lappend west_inputs $port } else { lappend west_outputs $port }
    }
}
set strip [odb::dbRegion_create $block west_port_registers]
odb::dbBox_create $strip [$core xMin] [$core yMin] [expr {[$core xMin] + [ord::microns_to_dbu $west_strip]}] [$core yMax]
set count 0
foreach cell [concat [get_fanout -from $west_inputs -endpoints_only -only_cells] \
        [get_fanin -to $west_outputs -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    $strip addInst $inst
    incr count
}
puts "place: $count port registers kept within $west_strip um of the west edge"

# Keep the registers that launch the ports beside the clock next to their pins,
# with any buffer or inverter between them, in one region around the clock pin
set clock_pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set half [ord::microns_to_dbu [expr {$beside_pin_box_width / 2}]]
set beside [odb::dbRegion_create $block south_port_registers]
odb::dbBox_create $beside [expr {$x - $half}] [$core yMin] [expr {$x + $half}] \
    [expr {[$core yMin] + [ord::microns_to_dbu $beside_pin_box_height]}]
foreach port $beside_clock {
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "place: $port has no driving cell" }
        $beside addInst $driver
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    puts "place: $port is launched by [$driver getName] beside its pin"
}

# Size the AXI reset's capture register for its short setup time
foreach name $axi_port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "place: no AXI port register $name" }
    $inst swapMaster [[ord::get_db] findMaster $axi_port_register_master]
    puts "place: $name sized to $axi_port_register_master"
}

# Place once to order the scan chains by location, then place the pins by their cells
global_placement -skip_io -density $place_density
stitch_top_chains $banks $bank_scan_chains
source flow/bpu/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Place again, driven by timing, from the first result
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density

# Put a buffer on every input, since the sign-off wants one between a port and its logic
buffer_ports -inputs
estimate_parasitics -placement
repair_design

# Keep a margin for the clock tree and the routed wires, which the placement does not see yet
repair_timing -setup -setup_margin $setup_margin
write_db $build/3_global_place.odb
write_def $build/3_global_place.def
report_stage global_place

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Stop on an untimed endpoint, an illegal cell or macro, or an open supply
with_output_to_variable problems { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $problems] ne ""} { puts $problems; error "place: the constraints leave endpoints untimed" }
check_placement
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} { error "place: $net has shapes that are not connected" }
}
write_db $build/4_detail_place.odb
write_def $build/4_detail_place.def
write_verilog $build/4_detail_place.v
report_stage detail_place
