# Top floorplan

source flow/bpu/settings.tcl
source flow/bpu_bank/scan.tcl
load_design

# Find the macros by master
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set banks [banks_in_order]
set sensors [instances_of $sensor_master]
if {[llength $banks] != 2 * $bank_columns || [llength $sensors] != 1} {
    error "floorplan: expected [expr {2 * $bank_columns}] banks and one sensor, found [llength $banks] and [llength $sensors]"
}
set sensor [lindex $sensors 0]

# Take the sizes from the views
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set sensor_width [expr {double([[$sensor getMaster] getWidth]) / $dbu}]
set sensor_height [expr {double([[$sensor getMaster] getHeight]) / $dbu}]
set site_object ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_object $found
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

# Snap macros to both the site and the M5 track pitch, so pins stay on track
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set site_dbu [$site_object getWidth]
set m5_pitch_dbu [[$tech findLayer $pin_layer_vertical] getPitch]
set x_grid [expr {double($site_dbu * $m5_pitch_dbu / [gcd $site_dbu $m5_pitch_dbu]) / $dbu}]
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Derive the edge margin that gives the aspect ratio. The least margin leaves
# rows for the registers beside the south pins. Where the banks are too narrow
# for the ratio, the north and south margins stay at that least value and the
# banks are centred in the width, which widens the west strip and keeps the
# sensor and the clock pin at the centre of the top.
set core_margin [expr {$core_margin_rows * $row_height}]
set min_edge_margin [expr {$core_margin + $beside_pin_box_height + $macro_row_halo}]
set banks_width [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $bank_channel}]
set array_height [expr {2 * $bank_height + $spine_height}]
set edge_margin [expr {($west_strip + $banks_width - $aspect_ratio * $array_height) / (2 * $aspect_ratio - 1)}]
set strip $west_strip
if {$edge_margin < $min_edge_margin} {
    set edge_margin $min_edge_margin
    set strip [expr {max($west_strip, ($aspect_ratio * ($array_height + 2 * $edge_margin) - $banks_width) / 2)}]
}

# Lay out the columns and rows of banks
set column_pitch [snap_down [expr {$bank_width + $bank_channel}] $x_grid]
set first_column [snap_up $strip $x_grid]
set south_row [snap_up $edge_margin $row_height]
set north_row [snap_up [expr {$south_row + $bank_height + $spine_height}] $row_height]
set die_height [snap_up [expr {$north_row + $bank_height + $edge_margin}] $row_height]
set die_width [snap_up [expr {max($aspect_ratio * $die_height, \
    $first_column + ($bank_columns - 1) * $column_pitch + $bank_width + $edge_margin)}] $x_grid]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, west strip %.3f um, margin %.3f um, channel %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $first_column $edge_margin [expr {$column_pitch - $bank_width}]]

# Keep the outer rails inside the die, so their vias are too
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the banks, north row R0 and south row MX so their pins face the spine
foreach inst $banks {
    set number [bank_number $inst]
    set column [expr {$number % $bank_columns}]
    set x [expr {$first_column + $column * $column_pitch}]
    if {$number < $bank_columns} {
        place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation MX
    }
}

# Place the sensor at the centre of the spine
set spine_center_x [expr {$first_column + (($bank_columns - 1) * $column_pitch + $bank_width) / 2.0}]
set spine_center_y [expr {($south_row + $bank_height + $north_row) / 2.0}]
set sensor_x [snap_down [expr {$spine_center_x - $sensor_width / 2}] $x_grid]
set sensor_y [snap_down [expr {$spine_center_y - $sensor_height / 2}] $row_height]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

foreach inst [concat $banks [list $sensor]] {
    set box [$inst getBBox]
    puts [format "floorplan: %-8s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep cells out of the sensor halo
set box [$sensor getBBox]
create_blockage -region [list [expr {[ord::dbu_to_microns [$box xMin]] - $sensor_halo}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $sensor_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $sensor_halo}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $sensor_halo}]]

# Keep signal routing off M1 to M4 over the sensor
foreach layer $sensor_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep the top's signals and straps off the banks below M7, which also keeps the
# banks' free M6 tracks clear for the core's bus. A strip along each bank's pin
# edge stays open so that the router reaches the pins. It is three tracks deep on
# M6, because the bank's abstract blocks M5 around its pins and the vias into
# them land on M6.
foreach inst $banks {
    set box [$inst getBBox]
    foreach layer $bank_blocked_layers {
        set strip [ord::microns_to_dbu [expr {$layer eq "M6" ? $bank_m6_pin_strip : $bank_pin_strip}]]
        if {[$inst getOrient] eq "MX"} {
            set low [$box yMin]
            set high [expr {[$box yMax] - $strip}]
        } else {
            set low [expr {[$box yMin] + $strip}]
            set high [$box yMax]
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $low [$box xMax] $high
    }
}

# Keep M5 wires off both ends of the bank pins that the abstract also draws as
# obstructions, so the router enters them by a via and no line end of its own
# lies beyond them
foreach inst $banks {
    set outline [$inst getBBox]
    set at_top [expr {[$inst getOrient] eq "MX"}]
    foreach pin_name $bank_via_only_pins {
        set box [[$inst findITerm $pin_name] getBBox]
        set side [ord::microns_to_dbu $via_only_side]
        set x0 [expr {[$box xMin] - $side}]
        set x1 [expr {[$box xMax] + $side}]
        set outside [ord::microns_to_dbu $via_only_keepout]
        set inside [ord::microns_to_dbu $bank_pin_strip]
        if {$at_top} {
            set spans [list [$outline yMax] [expr {[$outline yMax] + $outside}] \
                [expr {[$outline yMax] - $inside}] [$box yMin]]
        } else {
            set spans [list [expr {[$outline yMin] - $outside}] [$outline yMin] \
                [$box yMax] [expr {[$outline yMin] + $inside}]]
        }
        foreach {low high} $spans {
            odb::dbObstruction_create $block [$tech findLayer M5] $x0 $low $x1 $high
        }
    }
}

# Cut the rows around the macros and add taps. Rows narrower than the tap
# reach are dropped, which leaves the bank channels free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_width

# Place the clock pin on the M5 track nearest the centre channel, where its
# trunk rises to the spine, and the ports launched beside their pins on either side
set vertical [$tech findLayer $pin_layer_vertical]
set tracks [[$block findTrackGrid $vertical] getGridX]
set clock_dbu [expr {round($spine_center_x * $dbu)}]
set clock_track [lindex $tracks 0]
foreach track $tracks {
    if {abs($track - $clock_dbu) < abs($clock_track - $clock_dbu)} { set clock_track $track }
}
set pin_width [ord::dbu_to_microns [$vertical getWidth]]
set pin_step [expr {$pin_spacing_tracks * [$vertical getPitch]}]
set index 0
foreach port [concat [list $clock_port] $beside_clock] {
    set offset [expr {($index + 1) / 2 * ($index % 2 ? 1 : -1)}]
    set x [ord::dbu_to_microns [expr {$clock_track + $offset * $pin_step}]]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length] -placed_status
    foreach bpin [[$block findBTerm $port] getBPins] { $bpin setPlacementStatus FIRM }
    incr index
}

# Place the other pins by edge
source flow/bpu/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Scan flops
swap_scan_flops

# Spare cells, fixed on their grid over the spine, the west strip and the south margin before any
# logic is placed
source flow/bpu_bank/spares.tcl
place_spare_cells $spare_pitch $spare_reach $clock_port

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
