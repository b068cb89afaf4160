# Top hold repair on extracted wires

# Load both corners, so that no hold cell costs setup at SS. The AXI ports on the core clock are
# repaired here too.
source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set ::clock_tree_built 1
set ::hold_stage 1
load_design $build/7_detail_route.odb $timing_corners
set_propagated_clock [all_clocks]
bar_cells

# The AXI reset's hold binds in the shift mode, which counts its input delay from the core clock's
# mean and which the flow does not time, and its setup at SS in the functional mode, where the
# flow's timer gives no reconvergence credit and reads it 31 ps worse than flat timing (top run T4).
# Its delay is therefore set here: one hold cell ahead of its input buffer, sized from T4's
# sign-off, where one HB1 left the shift mode's hold 4.7 ps short at TT and the setup 53.5 ps over.
set_false_path -hold -from [get_ports axi_rst_n]

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_hold_before.spef
foreach corner $timing_corners { read_spef -corner $corner $build/7_hold_before.spef }
puts [format "hold: worst hold slack before the repair %.1f ps" [sta::worst_slack -min]]

# Repair hold to the final margin; only the new cells and their nets move
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
set port_net [[[ord::get_db_block] findBTerm axi_rst_n] getNet]
set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $loads] != 1} { error "hold: axi_rst_n drives [llength $loads] pins, expected its input buffer alone" }
set reset_cell [odb::dbInst_create $block [[ord::get_db] findMaster $axi_reset_hold_cell] hold_axi_rst_n]
set reset_net [odb::dbNet_create $block hold_axi_rst_n_net]
[lindex $loads 0] disconnect
[$reset_cell findITerm A] connect $port_net
[$reset_cell findITerm Y] connect $reset_net
[lindex $loads 0] connect $reset_net
$reset_cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
$reset_cell setPlacementStatus PLACED
repair_hold final
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "hold: [llength $changed] cells added or resized"

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Route the nets of the changed cells again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
detailed_route -output_drc $reports/hold_drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set file [open $reports/hold_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
if {$markers > 0} { error "hold: the router left $markers markers, listed in $reports/hold_drc.rpt" }

write_db $build/7_hold.odb
write_def $build/7_hold.def
