# Bank clock tree

source flow/bpu_bank/config.tcl
source flow/bpu_bank/report.tcl
source flow/bpu_bank/scan.tcl
source flow/bpu_bank/spares.tcl
load_design $build/3_detail_place.odb {SS FF}
read_constraints
bar_cells

# Estimate clock wires on M5, where the router takes them
set_wire_rc -clock -layer M5

# Build one tree for the registers and the SRAMs, with each SRAM behind its clock gate, and hang
# the spare flops on it afterwards. Taken off and hung on the tree afterwards, the SRAM pins of an
# earlier run lay 35 to 90 um from the nearest leaf and were clocked 80 to 200 ps late.
set spare_flops [detach_spare_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
attach_spare_clocks $spare_flops

# Clock each SRAM ahead of the registers. The buffers that the tree put between each gate and its
# SRAM go, and the gate, made large enough to drive the SRAM clock pin itself, leaves any buffers
# that the tree built for it alone and joins the net above them. The gate stays on the registers'
# tree, because a branch of its own from the clock port lost the reconvergence credit on the
# shared buffers and needed more hold buffers at the SRAM inputs, not fewer.
set block [ord::get_db_block]
set db [ord::get_db]
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set removed 0
foreach sram $srams {
    set gate [$block findInst [string map {u_ram u_clock_gate.u_cell} [$sram getName]]]
    set gated [[$gate findITerm GCLK] getNet]
    set pin [$sram findITerm clk]
    while {[$pin getNet] ne $gated} {
        set net [$pin getNet]
        set buffer [[lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
        $pin disconnect
        $pin connect [[$buffer findITerm A] getNet]
        if {[llength [$net getITerms]] == 1} { odb::dbInst_destroy $buffer; odb::dbNet_destroy $net; incr removed }
    }
    $gate swapMaster [$db findMaster $sram_clock_gate]
    set input [$gate findITerm CLK]
    while {1} {
        set net [$input getNet]
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} break
        set buffer [lindex $drivers 0]
        $input disconnect
        $input connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "cts: [llength $srams] SRAM clock gates resized to $sram_clock_gate, $removed clock buffers taken out"
detailed_placement

# Stitch the scan chains again by clock leaf
for {set chain 0} {$chain < $scan_chains} {incr chain} { restitch_chain "scan_in\[$chain\]" }

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Show each SRAM clock pin's latency against the registers' mean
report_sram_clocks cts

# Repair setup. Hold waits for the routed wires, and only the cells of failing paths change, since
# sizing the rest down for area makes hold misses that plain buffers then mend.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -few_cells
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/4_cts.odb
write_def $build/4_cts.def
report_stage cts
