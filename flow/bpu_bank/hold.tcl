# Bank hold repair on extracted wires

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
load_design $build/5_2_route.odb {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_hold_before.spef
foreach corner {ss ff} { read_spef -corner $corner $build/5_3_hold_before.spef }
report_stage hold_before

# Repair hold to the final margins; only the new cells and their nets move
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/hold_drc.rpt \
    -droute_end_iter $route_iterations -or_seed 1

# Stop on violations and antennas
set report [open $reports/hold_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} { error "hold: $violations violations are left, see $reports/hold_drc.rpt" }
set antennas [check_antennas -report_file $reports/antenna_hold.rpt]
if {$antennas > 0} { error "hold: $antennas nets break the antenna rules" }

write_db $build/5_3_hold.odb
write_def $build/5_3_hold.def
