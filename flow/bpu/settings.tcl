# Top layout settings

# Paths, where the bank's views may be given in the environment
set design bpu
set build build/bpu
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $build/synth/bpu.v
set func_sdc constraints/bpu_func.sdc
set bank_views build/bpu_bank/views
set bank_lef [expr {[info exists ::env(BANK_LEF)] ? $::env(BANK_LEF) : "$bank_views/bpu_bank.lef"}]
set bank_lib [expr {[info exists ::env(BANK_LIB)] ? $::env(BANK_LIB) : "$bank_views/bpu_bank_ss.lib"}]
set sensor_lef views/droop_sensor.lef
set sensor_lib views/droop_sensor_ss.lib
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

proc slow_libraries {} {
    global platform bank_lib sensor_lib
    set libs {}
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]
        }
    }
    return [concat $libs [list $bank_lib $sensor_lib]]
}

# Read the slow corner's views and the netlist or a saved stage
proc load_design {{stage ""}} {
    global lef_files design netlist platform func_sdc
    foreach lib [slow_libraries] { read_liberty $lib }
    if {$stage eq ""} {
        foreach lef $lef_files { read_lef $lef }
        read_verilog $netlist
        link_design $design
    } else {
        read_db $stage
        set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    }
    read_sdc $func_sdc
    source $platform/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, which the platform lacks,
    # or the drop analysis stops on the power mesh
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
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
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# Pins
set west_ports {rst_n fetch_* pred_* upd_*}
set south_ports {axi_* sensor_alarm scan_*}
set clock_port clk
set beside_clock {sensor_alarm axi_phase}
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
set m7_pitch 10.8
set mesh_width 1.6
set mesh_straps_per_bump 4
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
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
