# Bank flow settings

# Paths
set design bpu_bank
set build build/bpu_bank
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $build/synth/bpu_bank.v
set func_sdc constraints/bpu_bank_func_900.sdc
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram_256x128}
file mkdir $reports
set_thread_count 8

# Cell and macro views
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach sram $sram_masters { lappend lef_files $platform/lef/$sram.lef }

proc corner_libraries {corner} {
    global platform sram_masters
    set dir $platform/lib/NLDM
    set libs {}
    foreach group {AO_LVT_X_nldm_211120.lib.gz INVBUF_LVT_X_nldm_220122.lib.gz OA_LVT_X_nldm_211120.lib.gz
                   SEQ_LVT_X_nldm_220123.lib SIMPLE_LVT_X_nldm_211120.lib.gz SEQ_RVT_X_nldm_220123.lib} {
        lappend libs $dir/asap7sc7p5t_[string map [list X $corner] $group]
    }
    foreach sram $sram_masters { lappend libs $dir/$sram.lib }
    return $libs
}

# Read the views of one corner or several, and the netlist or a saved stage
proc load_design {{stage ""} {corners SS}} {
    global lef_files design netlist platform
    foreach lef $lef_files { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [corner_libraries $corners] { read_liberty $lib }
    } else {
        define_corners {*}[string tolower $corners]
        foreach corner $corners {
            foreach lib [corner_libraries $corner] { read_liberty -corner [string tolower $corner] $lib }
        }
    }
    if {$stage eq ""} {
        read_verilog $netlist
        link_design $design
    } else {
        read_db $stage
    }
    source $platform/setRC.tcl
}

# Cells kept out of every repair, as in synthesis
proc bar_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}]
}

# Read the functional constraints. Scan enable stays free in the flow, unlike in the sign-off's
# modes, so that the shift paths are repaired and scan_en gets its buffer tree.
proc read_constraints {{sdc ""}} {
    global func_sdc
    if {$sdc eq ""} { set sdc $func_sdc }

    # Stop on a name in the constraints that matches nothing
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {\] \w+ '[^']*' not found} $messages]} { error "constraints: $sdc names an object that does not exist" }

    unset_case_analysis [get_ports scan_en]

    # The enable settles over several shift cycles of 10 ns, so its tree may take two core cycles
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]

    # Sharp edges at the outputs, which drive the top's long wires
    set_max_transition $::output_slew [all_outputs]
}

# Floorplan
set utilization 0.52
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_halo 2.16
set stack_gap 0.27
set center_channel 10.8
set hold_buffers_per_pin 5
set hold_buffer BUFx2_ASAP7_75t_L

# The outline stays release 1.1's, which the top's floorplan and the core's placement of the block
# were drawn for: its core width came from release 1.1's netlist at the utilization above. Each SRAM's
# clock gate adds one cell, and the floorplan reports the utilization that the netlist now reaches.
set outline_core_width 125.334

# Spare cells: a module within this reach of every row of the core
set spare_pitch 28.0
set spare_reach 20.0
set spare_clock_buffer BUFx4_ASAP7_75t_L
set spare_clock_reach 60.0

# Power grid. The M5 straps stand 2.88 um apart, because at 4.32 um the estimated static drop on
# VSS reached 0.45% against the bank's share of 0.5%.
set m5_strap_width 0.216
set m5_strap_pitch 2.88
set m6_strap_width 0.288
set m6_period 8.64
set m6_free_band 2.88

# Placement
set place_density 0.62
set port_strip 14.04
set setup_margin 40
set output_slew 80
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set scan_chains 2
set gate_distance 6.0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30

# Clock gate of each SRAM after the tree: it drives the SRAM clock pin with no buffer between
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set cts_setup_margin 20

# Hold is repaired last, on the routed and extracted bank, and keeps 10 ps at both corners there:
# 6 ps for the top's flat timing, which reads hold inside the bank 4 to 6 ps worse, and 4 ps for the
# sign-off's extraction, which read hold up to 2.6 ps lower than the flow's on release 1.3's bank.
# Paths from the input ports keep 6 ps, of which 2 ps are for the typical corner, which the repair
# does not see. The top's flat timing reads them from the top's own registers.
set hold_margin 10
set port_hold_margin 6

# The stages before routing repair hold on estimated wires, only where it misses by more than the
# estimate is known to be off (flow/bpu_bank/hold_margins.tcl)
source flow/bpu_bank/hold_margins.tcl

# Repair hold inside the bank, then from the input ports, with the hold cells of the library. A
# stage on estimated wires aims its margins lower by the gap measured between estimate and
# extraction.
proc repair_hold {{stage estimate}} {
    global hold_margin port_hold_margin estimate_hold_gap
    set offset [expr {$stage eq "final" ? 0 : $estimate_hold_gap}]
    set inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] ne "scan_en"} { set port } else continue }]
    unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
    set_false_path -hold -from $inputs
    repair_timing -hold -hold_margin [expr {$hold_margin - $offset}] -hold_missed_only
    unset_path_exceptions -hold -from $inputs
    repair_timing -hold -hold_margin [expr {$port_hold_margin - $offset}] -hold_missed_only
    set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
}

# Routing
set lower_layer_adjustment 0.3
set upper_layer_adjustment 0.15
set route_setup_margin 10
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
