# Bank floorplan

source flow/bpu_bank/config.tcl
source flow/bpu_bank/scan.tcl
load_design
read_constraints
bar_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist, with every flop at the area of its scan twin
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr macro_inputs }
        }
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_$flavour]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Leave room for the hold buffers that the macro inputs will need at the fast corner
set hold_area [expr {$macro_inputs * $hold_buffers_per_pin * [master_area [$db findMaster $hold_buffer]]}]

# Fit the core height to the wall column: a tagged table a halo above the pin edge, and a store
# over it at the far edge. The rows under the column are too short for taps and are dropped.
proc master_height {name} { ord::dbu_to_microns [[[ord::get_db] findMaster $name] getHeight] }
set column_height [expr {$macro_halo + [master_height fakeram7_128x64] + $stack_gap \
    + [master_height fakeram_256x128]}]
set core_height [expr {ceil($column_height / $row_height - 1e-6) * $row_height}]

# Size the core width for the specification's utilization
set core_area [expr {($cell_area + $hold_area + $macro_area) / $utilization}]
set sized_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set core_width $outline_core_width
puts [format "floorplan: the netlist sizes the core %.3f um wide, the outline keeps %.3f um (%.1f%% of the sized area)" \
    $sized_width $core_width [expr {100.0 * $sized_width / $core_width}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, hold buffers %.1f um2 (%d macro inputs), macros %.1f um2" \
    $cell_area $hold_area $macro_inputs $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
source flow/bpu_bank/macros.tcl

# Taps and end caps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the spine-facing edge, which is the south edge of a bank placed R0, between the wall
# columns: release 1.1's places, so that the top's floorplan and its wires to the banks stay valid
set_routing_layers -signal M2-M6 -clock M2-M6
source flow/bpu_bank/pins.tcl
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: pin [$bterm getName] has no place" }
}

# Scan flops
swap_scan_flops

# Spare cells, fixed on their grid before any logic is placed. The flops are scan flops from the
# start, so the swap above leaves them alone.
source flow/bpu_bank/spares.tcl
place_spare_cells $spare_pitch $spare_reach clk

# Power grid and the free M6 tracks
source flow/bpu_bank/pdn.tcl

# Save
report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
