# Top metal-only ECO: STATUS.alarm_held from spare cells

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
source flow/bpu_bank/spares.tcl
source flow/eco/settings.tcl
set ::clock_tree_built 1
load_design $::env(ECO_START) $timing_corners
source $build/eco_query.tcl
set block [ord::get_db_block]
set changes [open $reports/eco_changes.rpt w]

proc note {text} {
    puts "eco: $text"
    puts $::changes $text
}

proc microns {dbu} { format %.2f [ord::dbu_to_microns $dbu] }

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Shortest distance from a point to the cells on a net
proc net_distance {net point} {
    set best Inf
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [place_of [$iterm getInst]] $point])}]
    }
    return $best
}

# Place of the cell on a net nearest a point
proc nearest_cell_point {net point} {
    set best ""
    set best_distance Inf
    foreach iterm [$net getITerms] {
        set here [place_of [$iterm getInst]]
        if {[distance $here $point] < $best_distance} { set best $here; set best_distance [distance $here $point] }
    }
    return $best
}

# Routing layers that a net's wire uses
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
    }
    return [lsort -unique $layers]
}

# Whether a net's wire stays on the ECO's layers, so that routing it anew keeps V4 and above
proc low_net {net} {
    foreach layer [wire_layers $net] {
        if {[regexp {^M(\d+)$} $layer -> level] && $level > $::eco_top_level} { return 0 }
    }
    return 1
}

# The query's net of a function nearest a point, leaving out port nets, which keep their buffers,
# and nets with wire above the ECO's layers
proc function_net {name point} {
    set best ""
    set best_distance Inf
    foreach net_name $::eco_candidates($name) {
        set net [$::block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || ![low_net $net]} continue
        set gap [net_distance $net $point]
        if {$gap < $best_distance} { set best $net; set best_distance $gap }
    }
    if {$best eq ""} { error "eco: no net of the layout carries $name" }
    return $best
}

# The one instance whose name, without escapes, matches a pattern
proc register {pattern} {
    set found [lmap inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { set inst } else continue
    }]
    if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

# Next flop on the scan chain, through the buffers and hold cells of the hop
proc scan_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set hop 0} {$hop < 16} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# Spare flops after a flop on its chain, up to the first functional one
proc chain_followers {flop} {
    set followers {}
    set inst [scan_successor $flop]
    while {$inst ne "" && [string match spare_*_flop [$inst getName]]} {
        lappend followers $inst
        set inst [scan_successor $inst]
    }
    return $followers
}

# A spare flop serves when its clock and output wires, and those of every spare after it, stay on
# the ECO's layers
proc flop_serves {flop} {
    if {[dict exists $::used_cells [$flop getName]]} { return 0 }
    foreach inst [concat [list $flop] [chain_followers $flop]] {
        if {![low_net [[$inst findITerm CLK] getNet]] || ![low_net [[$inst findITerm QN] getNet]]} { return 0 }
    }
    return 1
}

# Shortest distance from a point to a net that carries a function
proc function_distance {name point} {
    set best Inf
    foreach net_name $::eco_candidates($name) {
        set net [$::block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || ![low_net $net]} continue
        set best [expr {min($best, [net_distance $net $point])}]
    }
    return $best
}

# Pick the spare flop with the least wire to the given points and functions, counting each
# follower that would move with it
proc pick_flop {role points functions} {
    set best ""
    set best_cost Inf
    foreach inst $::spare_flops {
        if {![flop_serves $inst]} continue
        set here [place_of $inst]
        set cost 0
        foreach point $points { set cost [expr {$cost + [distance $here $point]}] }
        foreach name $functions { set cost [expr {$cost + [function_distance $name $here]}] }
        foreach follower [chain_followers $inst] {
            if {![dict exists $::used_cells [$follower getName]]} {
                set cost [expr {$cost + [ord::microns_to_dbu $::follower_cost]}]
            }
        }
        if {$cost < $best_cost} { set best $inst; set best_cost $cost }
    }
    if {$best eq ""} { error "eco: no spare flop serves as $role" }
    dict set ::used_cells [$best getName] $role
    note "$role: [$best getName] at [microns [lindex [place_of $best] 0]] [microns [lindex [place_of $best] 1]]"
    return $best
}

# Pick the free spare gate of a master nearest a point
proc pick_gate {role master point} {
    set best ""
    set best_distance Inf
    foreach inst $::spare_gates {
        if {[[$inst getMaster] getName] ne $master || [dict exists $::used_cells [$inst getName]]} continue
        set gap [distance [place_of $inst] $point]
        if {$gap < $best_distance} { set best $inst; set best_distance $gap }
    }
    if {$best eq ""} { error "eco: no free $master for $role" }
    dict set ::used_cells [$best getName] $role
    return $best
}

# Join a pin to a net, freeing the spare from its tie and its keep flag
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set ::touched_nets [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
    puts $::changes "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched_nets $name 1
    return $net
}

# One gate: its inputs as PIN NET pairs, its output onto a new net
proc gate {role master point inputs output} {
    set inst [pick_gate $role $master $point]
    puts $::changes "$role: [$inst getName] ($master)"
    foreach {pin net} $inputs { join_pin $inst $pin $net }
    set net [new_net $output]
    join_pin $inst Y $net
    return $net
}

set used_cells [dict create]
set touched_nets [dict create]

set spare_flops [lmap inst [$block getInsts] { if {[string match spare_*_flop [$inst getName]]} { set inst } else continue }]
set spare_gates [lmap inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop [$inst getName]]} { set inst } else continue
}]

# Registers of the release 1.4 top
set read_register [register {^u_axi_slave\.axi_rdata\[3\]\$}]
set read_point [place_of $read_register]
note "read data register: [$read_register getName] at [microns [lindex $read_point 0]] [microns [lindex $read_point 1]]"

# Spare flops: the clear request beside the write decode, the held bit beside the alarm, the
# core reset and the read, and the clear's copy between the two
set clear_flop [pick_flop "clear request" {} {write_upper write_low_zero axi_reset}]
set clear_point [place_of $clear_flop]
set held_flop [pick_flop "held bit" [list $clear_point $read_point] {alarm_n core_reset_n}]
set held_point [place_of $held_flop]
set seen_flop [pick_flop "clear seen" [list $clear_point $held_point] {}]
set seen_point [place_of $seen_flop]

# Time the start's wires as extracted
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco_start.spef }

# Clear request, registered at the AXI edge that accepts a write of 1 to STATUS bit 3
set write_low [gate "write decode" NAND2x1_ASAP7_75t_L $clear_point \
    [list A [function_net write_upper $clear_point] B [function_net write_low_zero $clear_point]] eco_write_upper_n]
set write_bit [gate "write decode" NAND2x1_ASAP7_75t_L $clear_point \
    [list A [function_net write_address_3 $clear_point] B [function_net write_data_3 $clear_point]] eco_write_bit_n]
set write_both [gate "write decode" NOR2x1_ASAP7_75t_L $clear_point [list A $write_low B $write_bit] eco_write_both]
set write_reset [gate "write decode" NOR2x1_ASAP7_75t_L $clear_point \
    [list A [function_net write_address_2 $clear_point] B [function_net axi_reset $clear_point]] eco_write_open]
set clear_next_n [gate "write decode" NAND2x1_ASAP7_75t_L $clear_point [list A $write_both B $write_reset] eco_clear_next_n]
set clear_next [gate "write decode" INVx1_ASAP7_75t_L $clear_point [list A $clear_next_n] eco_clear_next]
join_pin $clear_flop D $clear_next

# Its copy one core edge later, which masks the second core edge of the request
set clear_n [[$clear_flop findITerm QN] getNet]
set clear [gate "clear" INVx1_ASAP7_75t_L $clear_point [list A $clear_n] eco_clear]
join_pin $seen_flop D $clear

# Held bit: set by the alarm register, cleared at the first core edge of the request, set first
set seen_n [[$seen_flop findITerm QN] getNet]
set held_n [[$held_flop findITerm QN] getNet]
set clear_now_n [gate "held bit" NAND2x1_ASAP7_75t_L $held_point [list A $clear B $seen_n] eco_clear_now_n]
set held [gate "held bit" INVx1_ASAP7_75t_L $held_point [list A $held_n] eco_held]
set keep_n [gate "held bit" NAND2x1_ASAP7_75t_L $held_point [list A $held B $clear_now_n] eco_keep_n]
set core_reset_net [function_net core_reset_n $held_point]
if {[net_distance $core_reset_net $held_point] > [ord::microns_to_dbu $buffer_reach]} {
    set tap [nearest_cell_point $core_reset_net $held_point]
    set core_reset_net [gate "core reset repeater" BUFx2_ASAP7_75t_L $tap [list A $core_reset_net] eco_core_reset_n]
}
set core_reset [gate "held bit" INVx1_ASAP7_75t_L $held_point [list A $core_reset_net] eco_core_reset]
set held_next [gate "held bit" AOI22x1_ASAP7_75t_L $held_point \
    [list A1 [function_net alarm_n $held_point] A2 $keep_n B1 $core_reset B2 $core_reset] eco_held_next]
join_pin $held_flop D $held_next

# Read data bit 3: STATUS reads the held bit, every other address keeps the release 1.4 term
set old_read [[$read_register findITerm D] getNet]
set status_held [gate "read" NOR2x1_ASAP7_75t_L $read_point \
    [list A [function_net read_not_status $read_point] B $held_n] eco_status_held]
set read_next_n [gate "read" AOI22x1_ASAP7_75t_L $read_point \
    [list A1 $status_held A2 [function_net read_accept $read_point] B1 $old_read B2 $old_read] eco_read_next_n]
set read_next [gate "read" INVx1_ASAP7_75t_L $read_point [list A $read_next_n] eco_read_next]
join_pin $read_register D $read_next

# Clock leaves of a clock: the nets of tree buffers that clock functional registers, traced to
# the clock port or to the gate that makes axi_clk
proc clock_root {buffer} {
    for {set hop 0} {$hop < 64} {incr hop} {
        set net [[$buffer findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
        if {[llength $drivers] != 1} { return "" }
        set buffer [lindex $drivers 0]
        if {![string match BUF* [[$buffer getMaster] getName]]} { return [$buffer getName] }
    }
    return ""
}

set port_registers [dict create]
foreach pin [port_register_clock_pins] {
    dict set port_registers [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
}
set leaves [dict create]
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [string match clknet_spare_* [$net getName]]} continue
    set driver ""
    set registers 0
    set ports 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { set driver $inst; continue }
        if {![$iterm isClocked] || [string match spare_* [$inst getName]]} continue
        incr registers
        if {[dict exists $port_registers [string map {\\ ""} [$inst getName]]]} { incr ports }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict set leaves [$net getName] [list [clock_root $driver] $ports]
}
set axi_gate [register {^u_clock_divider\.u_gate\.}]
set leaf_roots [dict create clk clk axi_clk [$axi_gate getName]]

# Worst setup slack at SS of the paths into and out of the registers on a leaf
proc leaf_slack {name} {
    set worst Inf
    foreach iterm [[$::block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isClocked]} continue
        set cell [get_cells [[$iterm getInst] getName]]
        foreach args [list [list -from [get_pins -of_objects $cell -filter "is_register_clock == 1"]] \
                [list -to [get_pins -of_objects $cell -filter "direction == input"]]] {
            foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1 {*}$args] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    return $worst
}

# Leaf for a flop: the nearest without port registers within reach, else the one within reach
# whose registers keep the most setup slack, since a moved clock pin delays its leaf, else the
# nearest
proc pick_leaf {flop clock} {
    set point [place_of $flop]
    set root [dict get $::leaf_roots $clock]
    set reach [ord::microns_to_dbu $::leaf_reach]
    set nearest ""
    set nearest_distance Inf
    set free ""
    set free_distance Inf
    set loaded ""
    set loaded_slack -Inf
    dict for {name leaf} $::leaves {
        lassign $leaf leaf_root ports
        if {$leaf_root ne $root || ![low_net [$::block findNet $name]]} continue
        set gap [net_distance [$::block findNet $name] $point]
        if {$gap < $nearest_distance} { set nearest $name; set nearest_distance $gap }
        if {$gap > $reach} continue
        if {!$ports && $gap < $free_distance} { set free $name; set free_distance $gap }
        if {$ports} {
            set slack [leaf_slack $name]
            if {$slack > $loaded_slack} { set loaded $name; set loaded_slack $slack }
        }
    }
    if {$free ne ""} { return $free }
    if {$loaded ne ""} { return $loaded }
    if {$nearest eq ""} { error "eco: no leaf of $clock for [$flop getName]" }
    return $nearest
}

# Arrival of each moved flop's clock before the move, at SS and FF
proc flop_arrivals {flop} {
    set pin [get_pins "[$flop getName]/CLK"]
    return [list [clock_arrival_of $pin SS] [clock_arrival_of $pin FF]]
}
proc clock_arrival_of {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} { return [expr {($early + $late) / 2}] }
    error "eco: no clock arrival at [get_full_name $pin] at $corner"
}
proc register_mean {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match spare_* $name] || [get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} continue
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    return [expr {$sum / $count}]
}

set moves {}
foreach {flop clock} [list $clear_flop axi_clk $held_flop clk $seen_flop clk] {
    set leaf [pick_leaf $flop $clock]
    lappend moves $flop $leaf
    foreach follower [chain_followers $flop] {
        if {![dict exists $used_cells [$follower getName]]} {
            dict set used_cells [$follower getName] "follower of [$flop getName]"
            lappend moves $follower $leaf
        }
    }
}
set means_before [list [register_mean SS] [register_mean FF]]
set arrivals_before [dict create]
foreach {flop leaf} $moves { dict set arrivals_before [$flop getName] [flop_arrivals $flop] }
puts $changes "clock pins moved"
foreach {flop leaf} $moves {
    join_pin $flop CLK [$block findNet $leaf]
    lassign [dict get $leaves $leaf] root ports
    puts $changes "  [$flop getName] onto $leaf (root $root, $ports port registers)"
}

# Paths whose slack the record gives before and after the ECO
set start_nets [dict create]
set items [open $reports/eco_items.txt w]
puts $items "axi_rst_n from_port axi_rst_n"
puts $items "axi_phase to_port axi_phase"
puts $items "sensor_alarm to_port sensor_alarm"
foreach name [lsort [dict keys $touched_nets]] {
    if {[string match eco_* $name] || [string match clknet_* $name] || [string match spare_*_low $name]} continue
    puts $items "through_$name through $name"
}
foreach {flop role} [list $clear_flop clear_request $seen_flop clear_seen $held_flop held] {
    puts $items "${role}_in to_pin [$flop getName]/D"
    puts $items "${role}_out from_pin [$flop getName]/CLK"
}
puts $items "read_bit_3 to_pin [$read_register getName]/D"
foreach {flop leaf} $moves {
    puts $items "shift_into_[$flop getName] to_pin [$flop getName]/SI"
    set next [scan_successor $flop]
    if {$next ne ""} { puts $items "shift_out_of_[$flop getName] to_pin [$next getName]/SI" }
}
close $items

# Route the changed nets on the lower metals; nets with wires above them keep those wires
note "[dict size $used_cells] spare cells used, [dict size $touched_nets] nets changed"
set_thread_count $eco_threads
foreach name [dict keys $touched_nets] {
    if {![low_net [$block findNet $name]]} { error "eco: $name has wire above $eco_top_layer" }
}
set_net_routing -layers $eco_bottom_layer-$eco_top_layer [get_nets [dict keys $touched_nets]]
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Stop on routing markers, antenna faults or a broken supply
with_output_to_variable text { detailed_route -check_only -output_drc $reports/eco_drc.rpt }
if {![regexp {Number of violations = (\d+)} $text -> markers]} { error "eco: the router's check gave no count" }
if {$markers > 0} { error "eco: $markers routing markers, listed in $reports/eco_drc.rpt" }
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas > 0} { error "eco: $antennas antenna violations" }
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} { error "eco: $net has shapes that are not connected" }
}

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# Time the ECO's wires as extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner $timing_corners { read_spef -corner $corner $build/8_final.spef }
set means_after [list [register_mean SS] [register_mean FF]]
puts $changes "clock arrivals of the moved flops, ps (before / after; mean of the functional registers of clk)"
puts $changes [format "  mean of clk registers: SS %.1f / %.1f, FF %.1f / %.1f" \
    [lindex $means_before 0] [lindex $means_after 0] [lindex $means_before 1] [lindex $means_after 1]]
foreach {flop leaf} $moves {
    lassign [dict get $arrivals_before [$flop getName]] ss_before ff_before
    lassign [flop_arrivals $flop] ss_after ff_after
    puts $changes [format "  %s: SS %.1f / %.1f, FF %.1f / %.1f" [$flop getName] $ss_before $ss_after $ff_before $ff_after]
}
close $changes
report_stage eco
