# Top clock tree

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
source flow/bpu_bank/scan.tcl
source flow/bpu_bank/spares.tcl
load_design $build/4_detail_place.odb $timing_corners
bar_cells
estimate_parasitics -placement

# Build the tree from the south pin. The banks' clock pins count with the
# insertion delay that their timing views give, so the tree reaches them early.
set spare_flops [detach_spare_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
attach_spare_clocks $spare_flops
set_propagated_clock [all_clocks]

# Move the root buffer to the foot of the center channel and the buffer that it
# drives to the channel's head in the spine, so the trunk rises in the channel
set block [ord::get_db_block]
set banks [banks_in_order]
set west [[lindex $banks [expr {$bank_columns + $bank_columns / 2 - 1}]] getBBox]
set east [[lindex $banks [expr {$bank_columns + $bank_columns / 2}]] getBBox]
set channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
set trunk {}
set net [[$block findBTerm $clock_port] getNet]
foreach level {foot head} y [list [expr {[$west yMin] - [ord::microns_to_dbu $trunk_foot_clearance]}] \
        [expr {[$west yMax] + [ord::microns_to_dbu $trunk_head_clearance]}]] {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal] || [$iterm isClocked]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "clock tree: the trunk's $level net [$net getName] has [llength $loads] loads" }
    set inst [[lindex $loads 0] getInst]
    $inst setLocation [expr {$channel_x - [[$inst getMaster] getWidth] / 2}] $y
    lappend trunk [$inst getName]
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
}
puts "clock tree: trunk [join $trunk { and }] in the center channel"
detailed_placement

# Stitch the top's share of each chain again by clock leaf
for {set chain 0} {$chain < $scan_chains} {incr chain} { restitch_chain "scan_in\[$chain\]" }
estimate_parasitics -placement

# Read the constraints again, so the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Bring the port registers' clocks nearer their mean, so that their hold and setup windows line up
balance_port_registers $port_register_window $port_register_reach
estimate_parasitics -placement
report_stage clock_tree_built
report_clock_tree clock_tree_built

# Repair hold where it misses by more than the estimate is off, then setup at every corner
repair_design
repair_hold
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/5_clock_tree.odb
write_def $build/5_clock_tree.def
report_stage clock_tree
report_clock_tree clock_tree
