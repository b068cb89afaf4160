# Top power grid

source flow/bpu/settings.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the bump array around the sensor, a VDD pad west and a VSS pad east of its centre
set sensor [lindex [instances_of $sensor_master] 0]
if {$sensor eq ""} { error "power grid: no instance of $sensor_master" }
set box [$sensor getBBox]
set sensor_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set bump_x [expr {$sensor_x - $bump_rail_offset / 2}]
set bump_y $sensor_y

# Lay the mesh so that one strap of each rail runs under every pad of that
# rail, a quarter of a strap pitch from the pad centre. A strap offset is
# taken to the centre of the first strap.
set mesh_pitch [expr {$bump_pitch / $mesh_straps_per_bump}]
if {abs(fmod($bump_rail_offset, $mesh_pitch)) > 1e-6} {
    error "power grid: the rail offset $bump_rail_offset um is not a multiple of the mesh pitch $mesh_pitch um"
}
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set m9_offset [expr {fmod($bump_x - $mesh_pitch / 4 - $core_x + 100 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $mesh_pitch / 4 - $core_y + 100 * $mesh_pitch, $mesh_pitch)}]

# Build the core grid, from the rails up to the M8 and M9 mesh. M9 runs to the
# die edge, under the pads that the edge cuts.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
    -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
    -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the banks' M6 pins from the M7 straps. The halo ends the lower straps
# short of the banks, so the M5 tracks in front of the bank pins stay free.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo $bank_grid_halo
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Build the sensor's local stack from its M4 pins up to the mesh
define_pdn_grid -name sensor -macro -cells $sensor_master -grid_over_pg_pins -voltage_domains CORE \
    -halo [list $sensor_halo $sensor_halo $sensor_halo $sensor_halo]
add_pdn_stripe -grid sensor -layer M5 -width $sensor_m5_width -pitch $sensor_m5_pitch \
    -spacing [expr {$sensor_m5_pitch / 2 - $sensor_m5_width}] -offset [expr {$sensor_m5_pitch / 4}]
add_pdn_stripe -grid sensor -layer M6 -width $sensor_m6_width -pitch $sensor_m6_pitch \
    -spacing [expr {$sensor_m6_pitch / 2 - $sensor_m6_width}] -offset [expr {$sensor_m6_pitch / 4}]
add_pdn_stripe -grid sensor -layer M7 -width $sensor_m7_width -pitch $sensor_m7_pitch \
    -spacing [expr {$sensor_m7_pitch / 2 - $sensor_m7_width}] -offset [expr {$sensor_m7_pitch / 4}]
add_pdn_connect -grid sensor -layers {M4 M5}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sensor -layers {M7 M8}

# Stop the M7 straps short of each bank's pin edge while the grid is built, so
# the pins that no other layer reaches keep the M7 tracks above them
set edge_gaps {}
foreach inst [instances_of $bank_master] {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set gap [ord::microns_to_dbu $bank_edge_m7_gap]
    lappend edge_gaps [odb::dbObstruction_create $block [$tech findLayer M7] [$box xMin] [expr {$edge - $gap}] \
        [$box xMax] [expr {$edge + $gap}]]
}

pdngen

foreach obstruction $edge_gaps { odb::dbObstruction_destroy $obstruction }

# Check that every supply pin reaches the grid. The bumps feed it, not pins.
file mkdir $build/reports
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals -error_file $build/reports/power_grid_$net.rpt
}

# Write the feed points along the M9 strap of each pad's rail under the pad, a pad a line
proc strap_boxes {net layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}
set die [$block getDieArea]
set half_pad [expr {$pad_size / 2}]
set sources [open $build/power_sources.toml w]
puts $sources "# Generated by flow/bpu/power_grid.tcl; do not edit."
set pad_count 0
set skipped_count 0
foreach net {VDD VSS} shift [list 0.0 $bump_rail_offset] {
    set straps [strap_boxes $net M9]
    set points {}
    set first_column [expr {int(floor(([$die xMin] / double($dbu) - $bump_x - $shift) / $bump_pitch))}]
    set last_column [expr {int(ceil(([$die xMax] / double($dbu) - $bump_x - $shift) / $bump_pitch))}]
    set first_row [expr {int(floor(([$die yMin] / double($dbu) - $bump_y) / $bump_pitch))}]
    set last_row [expr {int(ceil(([$die yMax] / double($dbu) - $bump_y) / $bump_pitch))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set pad_x [expr {$bump_x + $shift + $column * $bump_pitch}]
            set pad_y [expr {$bump_y + $row * $bump_pitch}]
            if {$pad_x * $dbu <= [$die xMin] || $pad_x * $dbu >= [$die xMax] ||
                    $pad_y * $dbu <= [$die yMin] || $pad_y * $dbu >= [$die yMax]} {
                continue
            }
            set pad_points {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set center [expr {($x0 + $x1) / 2.0 / $dbu}]
                if {abs($center - $pad_x) > $half_pad} continue
                for {set y [expr {$pad_y - $half_pad}]} {$y <= $pad_y + $half_pad + 1e-6} {set y [expr {$y + $feed_point_step}]} {
                    if {$y * $dbu >= $y0 && $y * $dbu <= $y1} {
                        lappend pad_points [format {["M9", %.3f, %.3f]} $center $y]
                    }
                }
            }

            # A pad that overhangs the core may miss its strap, one inside must not
            if {[llength $pad_points] == 0} {
                if {($pad_x - $half_pad) * $dbu >= [$core xMin] && ($pad_x + $half_pad) * $dbu <= [$core xMax] &&
                        ($pad_y - $half_pad) * $dbu >= [$core yMin] && ($pad_y + $half_pad) * $dbu <= [$core yMax]} {
                    error [format "power grid: no %s strap on M9 under the pad at %.3f %.3f" $net $pad_x $pad_y]
                }
                incr skipped_count
                continue
            }
            lappend points [join $pad_points ", "]
            incr pad_count
        }
    }
    puts $sources "sources.$net = \["
    foreach line $points { puts $sources "  $line," }
    puts $sources "\]"
}
close $sources
puts "power grid: $pad_count pads written to $build/power_sources.toml, $skipped_count at the edge without a strap"

write_db $build/2_power_grid.odb
write_def $build/2_power_grid.def
