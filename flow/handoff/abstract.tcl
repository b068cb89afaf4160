# Top abstract for chip integration

source flow/bpu/settings.tcl
set_thread_count 2
set work $::env(HANDOFF_WORK)
file mkdir $work
read_db $build/8_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Drop the top's M6 blockages over the banks, so that the abstract shows the
# banks' own M6 shapes and the free bands between them stay open
set dropped 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        incr dropped
    }
}
puts "abstract: dropped $dropped M6 blockages"

# Find the bump pads as the power grid stage lays them out
set sensor [lindex [instances_of $sensor_master] 0]
if {$sensor eq ""} { error "abstract: no instance of $sensor_master" }
set box [$sensor getBBox]
set bump_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $bump_rail_offset / 2}]
set bump_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set half_pad [expr {$pad_size / 2}]

# Replace each supply pin by the M9 straps of its rail under the pads of that rail
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} shift [list 0.0 $bump_rail_offset] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} { error "abstract: no supply pin $net_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set first_column [expr {int(floor(([$die xMin] / double($dbu) - $bump_x - $shift) / $bump_pitch))}]
    set last_column [expr {int(ceil(([$die xMax] / double($dbu) - $bump_x - $shift) / $bump_pitch))}]
    set first_row [expr {int(floor(([$die yMin] / double($dbu) - $bump_y) / $bump_pitch))}]
    set last_row [expr {int(ceil(([$die yMax] / double($dbu) - $bump_y) / $bump_pitch))}]
    set pads 0
    set shapes 0
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set pad_x [expr {$bump_x + $shift + $column * $bump_pitch}]
            set pad_y [expr {$bump_y + $row * $bump_pitch}]
            if {$pad_x * $dbu <= [$die xMin] || $pad_x * $dbu >= [$die xMax] ||
                    $pad_y * $dbu <= [$die yMin] || $pad_y * $dbu >= [$die yMax]} {
                continue
            }
            set low [expr {max([$die yMin], round(($pad_y - $half_pad) * $dbu))}]
            set high [expr {min([$die yMax], round(($pad_y + $half_pad) * $dbu))}]
            set found 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {abs(($x0 + $x1) / 2.0 / $dbu - $pad_x) > $half_pad} continue
                set bottom [expr {max($y0, $low)}]
                set top [expr {min($y1, $high)}]
                if {$top <= $bottom} continue
                odb::dbBox_create $bpin $m9 $x0 $bottom $x1 $top
                incr found
            }
            if {$found > 0} {
                incr pads
                incr shapes $found
            }
        }
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: $net_name pin on $pads pads, $shapes M9 shapes"
    if {$pads == 0} { error "abstract: no pad of $net_name reaches an M9 strap" }
}

write_abstract_lef $work/bpu_raw.lef

# Cut a rectangle out of another, in database units
proc cut_rect {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    return $pieces
}

proc to_dbu {values} {
    set result {}
    foreach value $values { lappend result [expr {round($value * $::dbu)}] }
    return $result
}

# Read the pins and obstructions back from the written abstract
set file [open $work/bpu_raw.lef]
set lines [split [read $file] \n]
close $file
set obs_start [lsearch -exact $lines "  OBS"]
if {$obs_start < 0} { error "abstract: $work/bpu_raw.lef has no obstructions" }
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
set pin_rects [dict create]
set layer ""
foreach line [lrange $lines 0 $obs_start] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend pin_rects $layer [to_dbu [list $x0 $y0 $x1 $y1]]
    }
}
set layers {}
set obstructions [dict create]
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
        continue
    }
    if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        error "abstract: cannot read the obstruction line '$line'"
    }
    dict lappend obstructions $layer [to_dbu [list $x0 $y0 $x1 $y1]]
}

# Block M9 by its straps alone, since the writer merges them over the whole die
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
dict set obstructions M9 $straps

# Keep the obstructions off the pins, so that a wire may end on a pin
set text [list "# Generated by flow/handoff/abstract.tcl from $build/8_final.odb; do not edit."]
lappend text {*}[lrange $lines 0 $obs_start]
foreach layer $layers {
    set rects [dict get $obstructions $layer]
    if {[dict exists $pin_rects $layer]} {
        foreach pin [dict get $pin_rects $layer] {
            set kept {}
            foreach rect $rects { lappend kept {*}[cut_rect $rect $pin] }
            set rects $kept
        }
    }
    lappend text "    LAYER $layer ;"
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}
lappend text {*}[lrange $lines $obs_end end]
set file [open $work/bpu.lef w]
puts -nonewline $file [join $text \n]
close $file
file delete $work/bpu_raw.lef
puts "abstract: wrote $work/bpu.lef"
