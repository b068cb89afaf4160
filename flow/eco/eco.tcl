# Top functional ECO

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set ::clock_tree_built 1
set start_db $::env(ECO_START)
load_design $start_db $timing_corners
set db [ord::get_db]
set block [ord::get_db_block]
set record [open $reports/eco_changes.rpt w]

# Find the one instance whose name, without its escapes, matches a pattern
proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

# Log a line to the stage's record
proc note {line} {
    puts "eco: $line"
    puts $::record $line
}

# Follow a net back through buffers to the first net that no buffer drives
proc unbuffered_source {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Output pin of a net's driving cell, or nothing for a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Input pins that a net reaches through buffers
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the registers of the change
set valid_register [find_instance {u_response.pred_valid$*}]
set stage_register [find_instance {u_response.stage_valid\[3\]$*}]
set reset_register [find_instance {response_reset_n$*}]
foreach register [list $valid_register $stage_register $reset_register] {
    if {[$register findITerm QN] eq "NULL"} { error "eco: [$register getName] has no inverted output" }
}
note "registers [$valid_register getName], [$stage_register getName], [$reset_register getName]"

# Find the net that clears the request fields of pred_meta: the OR of the
# inverted reset and the inverted last stage valid
set stage_inverted_net [[$stage_register findITerm QN] getNet]
set reset_inverted_net [[$reset_register findITerm QN] getNet]
set clear_net ""
foreach iterm [$stage_inverted_net getITerms] {
    set inst [$iterm getInst]
    if {![string match OR2* [[$inst getMaster] getName]]} continue
    set inputs [lmap pin {A B} {[[$inst findITerm $pin] getNet] getName}]
    if {[lsort $inputs] eq [lsort [list [$stage_inverted_net getName] [$reset_inverted_net getName]]]} {
        set clear_net [[$inst findITerm Y] getNet]
    }
}
if {$clear_net eq ""} { error "eco: no OR of [$stage_inverted_net getName] and [$reset_inverted_net getName]" }
note "clear of the request fields: [$clear_net getName]"

# Find the reset of the banks' fields: from the valid register's data pin back
# through buffers to its gate, and from the gate's reset input back to the
# buffer that the inverted reset register drives
set gate [[driver_of [unbuffered_source [[$valid_register findITerm D] getNet]]] getInst]
set reset_tree ""
foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set root_buffer ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        if {[string match INV* [[$inst getMaster] getName]] && $input eq $reset_inverted_net && $root_buffer ne ""} {
            set reset_tree $root_buffer
            set reset_net $net
            break
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set root_buffer $inst
        set net $input
    }
}
if {$reset_tree eq ""} { error "eco: the reset of [$gate getName] does not come from [$reset_register getName]" }
note "reset of the banks' fields: [$reset_net getName] into [$reset_tree getName]"

# Check that the tree loads only the data gates of the prediction registers
set registers {}
foreach load [buffered_loads [[$reset_tree findITerm Y] getNet]] {
    set output [[[$load getInst] findITerm Y] getNet]
    foreach end [buffered_loads $output] {
        set name [string map {\\ {}} [[$end getInst] getName]]
        if {[$end getMTerm] ne [[[$end getInst] getMaster] findMTerm D] || ![regexp {^u_response\.pred_(valid|taken|meta)} $name]} {
            error "eco: the reset tree of [$reset_tree getName] also reaches [$end getInst] [[$end getMTerm] getName]"
        }
        lappend registers $name
    }
}
note "the tree clears the data of [llength $registers] prediction registers"

# Find a run of fill cells in one row, next to a point, with room for a cell and a
# margin of fill on either side. Returns the row's y, its orientation, the cell's x
# and the run's fill cells.
proc fill_run {x y width margin} {
    set reach [ord::microns_to_dbu 6.0]
    set needed [expr {$width + 2 * $margin}]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] fill_x fill_y
        if {abs($fill_x - $x) > $reach || abs($fill_y - $y) > $reach} continue
        dict lappend rows $fill_y [list $fill_x $inst]
    }
    set best {}
    set best_distance -1
    dict for {row_y fills} $rows {
        set fills [lsort -integer -index 0 $fills]
        for {set first 0} {$first < [llength $fills]} {incr first} {
            set run_x [lindex $fills $first 0]
            set next_x $run_x
            set run {}
            foreach fill [lrange $fills $first end] {
                lassign $fill fill_x inst
                if {$fill_x != $next_x} break
                lappend run $inst
                set next_x [expr {$fill_x + [[$inst getMaster] getWidth]}]
                if {$next_x - $run_x >= $needed} break
            }
            if {$next_x - $run_x < $needed} continue
            set cell_x [expr {$run_x + $margin}]
            set distance [expr {abs($cell_x - $x) + abs($row_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best [list $row_y [[lindex $run 0] getOrient] $cell_x $run]
            }
        }
    }
    if {$best eq ""} { error "eco: no free run of [ord::dbu_to_microns $needed] um within 6 um" }
    return $best
}

# Add fill of one master from x up to an end in a row
proc add_fill {master x end row_y orient} {
    while {$x < $end} {
        set fill [odb::dbInst_create [ord::get_db_block] $master eco_fill_[incr ::fill_count]]
        $fill setOrient $orient
        $fill setLocation $x $row_y
        $fill setPlacementStatus PLACED
        note "added [$fill getName] ([$master getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]"
        set x [expr {$x + [$master getWidth]}]
    }
}

# Place a new cell in the fill run nearest a point. The fill cells under it are
# removed, and what they leave on either side is filled again with the smallest
# fill of their flavor.
proc place_in_fill {inst x y} {
    set master [$inst getMaster]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set margin [expr {$::fill_margin_sites * [$site getWidth]}]
    lassign [fill_run $x $y [$master getWidth] $margin] row_y orient cell_x run
    set cell_end [expr {$cell_x + [$master getWidth]}]
    set removed_x -1
    foreach fill $run {
        set fill_x [lindex [$fill getLocation] 0]
        set fill_end [expr {$fill_x + [[$fill getMaster] getWidth]}]
        if {$fill_end <= $cell_x || $fill_x >= $cell_end} continue
        if {$removed_x < 0} { set removed_x $fill_x }
        set removed_end $fill_end
        set fill_master [$fill getMaster]
        note "removed [$fill getName] ([$fill_master getName]) at [ord::dbu_to_microns $fill_x] [ord::dbu_to_microns $row_y], room for [$inst getName]"
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    note "placed [$inst getName] ([$master getName]) at [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $row_y] $orient"
    regsub {^FILLER(xp5)?_} [$fill_master getName] {FILLERxp5_} small_name
    set small [[ord::get_db] findMaster $small_name]
    add_fill $small $removed_x $cell_x $row_y $orient
    add_fill $small $cell_end $removed_end $row_y $orient
}
set fill_count 0
set fill_margin_sites 2

# Open the incremental global route before the netlist changes
global_route -start_incremental

# Feed the tree from the clear of the request fields, inverted, so that every
# prediction register loads zero unless a request is in the last stage. The
# inverter has the strength of the reset inverter whose branch it takes over.
set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] eco_prediction_load_inverter]
set load_net [odb::dbNet_create $block eco_prediction_load]
[$inverter findITerm A] connect $clear_net
[$inverter findITerm Y] connect $load_net
set tree_input [$reset_tree findITerm A]
$tree_input disconnect
$tree_input connect $load_net

# Place the inverter in free sites beside the gate that drives the clear, next
# to the reset inverter, so that the new net takes the old branch's route to the
# tree. Beside the tree's buffer, 40 um away, the router moved a neighbouring net.
set clear_driver [driver_of $clear_net]
place_in_fill $inverter [[$clear_driver getBBox] xCenter] [[$clear_driver getBBox] yCenter]
global_connect
check_placement

# Reroute only the nets whose pins changed, and the new ones
foreach net [list $reset_net $clear_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    note "rerouted [$net getName]"
}
note "routed the new net [$load_net getName]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Stop on antenna faults, open wires or routing markers
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas > 0} { error "eco: $antennas antenna violations" }
with_output_to_variable text { detailed_route -check_only -output_drc $reports/eco_drc.rpt }
if {![regexp {Number of violations = (\d+)} $text -> markers]} { error "eco: the router's check gave no count" }
if {$markers > 0} { error "eco: $markers routing markers, listed in $reports/eco_drc.rpt" }
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} { error "eco: $net has shapes that are not connected" }
}

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# Time the routed wires by the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
report_clock_tree eco
foreach side {max min} {
    report_checks -path_delay $side -through [get_pins [$inverter getName]/Y] -format full_clock_expanded -digits 1 \
        > $reports/eco_path_$side.rpt
}
close $record
