# Netlist and parasitics of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set what $::env(WHAT)
set_thread_count 4

# Read the slow cells and macros first, so that the wire figures are in their units
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] { read_liberty $lib }
    }
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram_256x128} { read_liberty $platform/lib/NLDM/$sram.lib }
read_liberty views/droop_sensor_ss.lib
read_db $::env(DB)
source $platform/setRC.tcl

# Estimate from the placement, or extract the routed wires
if {$what eq "estimate"} {
    estimate_parasitics -placement -spef_file $::env(SPEF)
    puts "export: parasitics estimated from the placement of $::env(DB)"
} elseif {$what eq "extract"} {
    # The rules hold no via resistance, so take each cut's from the platform's set_layer_rc lines (kohm).
    set rc [open $platform/setRC.tcl]
    foreach {- layer kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
    close $rc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    puts "export: parasitics extracted from the routing of $::env(DB)"
} elseif {$what ne "netlist"} {
    error "export: WHAT is estimate, extract or netlist, not $what"
}
write_verilog $::env(NETLIST)
puts "export: netlist of $::env(DB) written to $::env(NETLIST)"
