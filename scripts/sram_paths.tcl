# SRAM path slack of a routed bank

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram_256x128}
set_thread_count 4

# Read the views, the layout and its parasitics as the hold-buffer classes do
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach sram $sram_masters { read_lef $platform/lef/$sram.lef }
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty $::env(MENDED)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach sram $sram_masters { read_liberty $platform/lib/NLDM/$sram.lib }
read_def $::env(DEF)
set_cmd_units -time ps
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/bpu_bank_func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# Worst setup slack into each SRAM, out of it, and at its clock gate's enable. The slack is read
# at once, since a later search frees the paths of the one before.
proc worst {args} {
    set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] { get_property $path slack }]
    if {![llength $slacks]} { return "-" }
    format %.1f [tcl::mathfunc::min {*}$slacks]
}
puts [format "sram paths: %-10s %8s %8s %8s" sram inputs reads enable]
foreach cell [lsort [lmap sram [get_cells -filter "ref_name =~ fakeram*" *] { get_full_name $sram }]] {
    set inputs [lmap pin [get_pins -filter "direction == input" $cell/*] { if {[get_name $pin] eq "clk"} continue; set pin }]
    set into [worst -to $inputs]
    set reads [worst -through [get_pins -filter "direction == output" $cell/*]]
    set enable [worst -to [get_pins [string map {u_ram u_clock_gate.u_cell} $cell]/ENA]]
    puts [format "sram paths: %-10s %8s %8s %8s" [string map {.u_ram ""} $cell] $into $reads $enable]
}
