# Jannu-BPU synthesis

# Read the words top=, out=, sdc=, files= and the optional blackbox=, reset= and param=
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {top out sdc files} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set top $option(top)
set out $option(out)
file mkdir $out
set_thread_count 4

# Slow corner, LVT first so that it sets the units and the flops
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}

# RVT sequential cells, for the clock gate that the RTL instantiates
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SRAM macros last, since their views are in ns and pF
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Keep out cells that have no scan twin, so that every flop can be swapped to one after the floorplan.
# DFFHQx4 and DFFLQx4 have a true output, DFFASRHQN an asynchronous reset, and latches have no twin.
# The RVT cells serve only the instantiated clock gate, and the tiny x1p and xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# Registers as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists option(reset)]} { set_reset_inputs [split $option(reset) ,] }

# Read the design
set files {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
set rtl_options [list -top $top]
if {[info exists option(blackbox)]} {
    foreach box [split $option(blackbox) ,] { lappend rtl_options -blackbox $box }
}
if {[info exists option(param)]} { lappend rtl_options -parameter $option(param) }
read_rtl {*}$rtl_options {*}$files
link_design

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Constraints
read_sdc -read_dir /opt/signoff $option(sdc)
foreach clock [all_clocks] {
    puts "synth: clock [get_name $clock] sources [llength [get_property $clock sources]] generated [get_property $clock is_generated]"
}

# Synthesize
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt

# Count cells, with logic cells leaving out buffers and ties as the sign-off's size check does
set cells 0
set macros 0
set buffers 0
set ties 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match fakeram* $name]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $name]} { incr ties }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
}
set counts [open $out/counts.txt w]
puts $counts "top $top"
puts $counts "parameters [expr {[info exists option(param)] ? $option(param) : "default"}]"
puts $counts "cells $cells"
puts $counts "logic_cells [expr {$cells - $buffers - $ties}]"
puts $counts "flops $flops"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "cell_area_um2 [format %.2f $area]"
close $counts
puts "synth: $top $cells cells, [expr {$cells - $buffers - $ties}] logic, $flops flops, $macros macros, [format %.1f $area] um2"
