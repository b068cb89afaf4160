# Top layout settings

# Paths, where a folder of stand-in bank views may be given in the environment
set design bpu
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/bpu"}]
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist build/bpu/synth/bpu.v
set func_sdc constraints/bpu_func_900.sdc
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/bpu_bank/views"}]
set bank_lef $bank_views/bpu_bank.lef
set sensor_lef views/droop_sensor.lef
set bank_master bpu_bank
set sensor_master droop_sensor
file mkdir $reports
set_thread_count 8

# Cell views, in every flavor that synthesis may use
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $bank_lef $sensor_lef]

# Liberty of one corner (SS, TT or FF), the bank's and the sensor's views last
proc corner_libraries {corner} {
    global platform bank_views
    set libs {}
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    set suffix [string tolower $corner]
    return [concat $libs [list $bank_views/bpu_bank_$suffix.lib views/droop_sensor_$suffix.lib]]
}

# Read the views of the given corners and the netlist or a saved stage. Behind
# the clock tree the port budgets count from the propagated clocks, so the
# parasitics are estimated before the constraints are read.
proc load_design {{stage ""} {corners SS}} {
    global lef_files design netlist platform
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [corner_libraries $corners] { read_liberty $lib }
    }
    if {$stage eq ""} {
        foreach lef $lef_files { read_lef $lef }
        read_verilog $netlist
        link_design $design
    } else {
        read_db $stage
        set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    }
    source $platform/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, which the platform lacks,
    # or the drop analysis stops on the power mesh
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance

    # Estimate clock wires as M5, where the tree runs, not at the platform's 51 ohm/um
    set_wire_rc -clock -layer $::clock_wire_layer

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_constraints
}

# Read the functional constraints. Scan enable stays free in the flow, unlike in
# the sign-off's modes, so that its paths get hold repair and it keeps its buffer tree.
proc read_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]

    # The enable settles over several shift cycles of 10 ns, and the banks' views
    # ask for it 340 ps ahead, so its tree may take two core cycles. The AXI
    # registers already have two core cycles.
    set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks clk]

    # Leave the hold of the two AXI ports on the core clock to the hold stage. At 900 MHz the AXI
    # reset's window between hold at FF and setup at SS is about 30 ps wide, and buffers added on
    # estimated wires close it, as they did on the AXI phase output; a setup repair that cost hold
    # slack there was taken back whole. This is a flow setting only: the sign-off's constraints
    # time both paths in full.
    if {![info exists ::hold_stage]} {
        set_false_path -hold -from [get_ports axi_rst_n]
        set_false_path -hold -to [get_ports axi_phase]
    }
}

# Repair hold with the library's hold cells, only at ends that miss the margin. A stage on
# estimated wires aims lower by the gap measured between estimate and extraction
# (flow/bpu/hold_margins.tcl).
proc repair_hold {{stage estimate}} {
    set offset [expr {$stage eq "final" ? 0 : $::estimate_hold_gap}]
    unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
    repair_timing -hold -hold_margin [expr {$::hold_margin - $offset}] -hold_missed_only
    set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
}

# Cells that no repair may use, as in synthesis
proc bar_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}]
}

# Instances of one master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# Banks in the order of the numbers in their names
proc bank_number {inst} {
    if {![regexp {(\d+)$} [$inst getName] -> number]} { error "bank [$inst getName] has no number" }
    return $number
}
proc banks_in_order {} {
    lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} [instances_of $::bank_master]
}

# Floorplan
set site asap7sc7p5t
set core_margin_rows 2
set aspect_ratio 2.0
set bank_columns 4
set bank_channel 12.0
set spine_height 40.0
set west_strip 25.0
set sensor_halo 4.0
set macro_row_halo 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_row_width 14.0

# Pins
set west_ports {rst_n fetch_* pred_* upd_*}
set south_ports {axi_* sensor_alarm scan_*}
set clock_port clk
set beside_clock {sensor_alarm axi_phase}
set axi_port_registers {axi_reset_port_n$_DFF_P_}
set axi_port_register_master SDFHx3_ASAP7_75t_L
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.48
set pin_spacing_tracks 8
set beside_pin_box_width 8.64
set beside_pin_box_height 2.16

# Routing
set min_routing_layer M2
set max_routing_layer M7
set max_supply_layer M9
set sensor_blocked_layers {M1 M2 M3 M4}
set bank_blocked_layers {M1 M2 M3 M4 M5 M6}
set bank_pin_strip 1.08
set bank_m6_pin_strip 0.192
set bank_via_only_pins {clk scan_en}
set via_only_keepout 0.48
set via_only_side 0.048

# Power grid
set bump_pitch 50.0
set bump_rail_offset 25.0
set pad_size 16.0
set feed_point_step 4.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 2.7
set mesh_width 2.0
set mesh_straps_per_bump 8
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set bank_grid_halo 2.16
set bank_edge_m7_gap 1.08
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set sensor_m5_width 0.312
set sensor_m6_width 0.288
set sensor_m7_width 0.544
set sensor_m5_pitch 2.88
set sensor_m6_pitch 4.8
set sensor_m7_pitch 2.88

# Placement
set place_density 0.60
set setup_margin 40
set scan_chains 16
set bank_scan_chains 2

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set trunk_foot_clearance 12.0
set trunk_head_clearance 4.5
set port_register_window 6.0
set port_register_reach 30.0
set hold_margin 10
set axi_reset_hold_cell HB2xp67_ASAP7_75t_L
source flow/bpu/hold_margins.tcl

# Spare cells: a module within this reach of every row of the core
set spare_pitch 28.0
set spare_reach 20.0
set spare_clock_buffer BUFx4_ASAP7_75t_L
set spare_clock_reach 60.0

# Timing corners of the flow after placement
set timing_corners {SS FF}

# Routing and fill
set routing_adjustment 0.25
set min_clock_layer M4
set route_setup_margin 20
set route_calls 2
set route_time_limit 900
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
