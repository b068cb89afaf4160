# Flat timing of the top with every bank copy

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set summary [open $::env(SUMMARY) w]
set_thread_count 4

# Cell and macro views of the corner, with the clock gates from the mended copies
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
        asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef fakeram_256x128.lef] {
    read_lef $platform/lef/$lef
}
read_lef views/droop_sensor.lef
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*] { read_liberty $lib }
    }
    read_liberty $::env(SEQ_LIBS)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram_256x128} { read_liberty $platform/lib/NLDM/$sram.lib }
read_liberty views/droop_sensor_[string tolower $corner].lib

# Both netlists, linked with the banks as modules
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bpu -hier

# Read a SPEF with the divider that it declares
proc read_parasitics {file args} {
    set stream [open $file]
    set head [read $stream 4000]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} { error "flat: $file has no DIVIDER line" }
    if {$divider ne "/"} { sta::set_path_divider $divider }
    read_spef {*}$args $file
    if {$divider ne "/"} { sta::set_path_divider / }
}

# Each bank copy's parasitics under its instance, then the top's
set banks $::env(BANKS)
foreach bank $banks { read_parasitics $::env(BANK_SPEF) -path $bank }
puts $summary "banks [llength $banks]"
read_parasitics $::env(TOP_SPEF)

# With built trees the port budgets count from the registers' mean clock arrival, which the
# helper that the constraints source works out only once this is set.
if {$::env(CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)

# The SRAMs have typical views only, so they take twice the cells' derate, as in the bank's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
if {$::env(EXTRA_SDC) ne ""} { read_sdc $::env(EXTRA_SDC) }
if {$::env(CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }
puts $summary "clocks $::env(CLOCKS)"
puts $summary "parasitics $::env(PARASITICS)"

# Count the drivers that have loads and no parasitics; tie cells and unused ports need none
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    if {[string match Found* $line]} break
    if {[string trim $line] ne ""} { lappend unannotated [string trim $line] }
}
set loaded {}
foreach name $unannotated {
    set object [get_pins -quiet $name]
    if {$object ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects $object] ref_name]]} continue
    } else {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
}
puts $summary "unannotated [llength $unannotated] [llength $loaded] [lrange $loaded 0 2]"

# Worst setup and hold between registers and macros, and the path behind each. Port budgets
# count from the mean clock arrival over all registers here, those of the banks included, so the
# port paths are reported for information and judged by the sign-off at the top.
set registers [all_registers]
puts $summary "registers [llength $registers]"
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $registers -to $registers -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $summary "$check none"
    } else {
        set worst [lindex $ends 0]
        puts $summary [format "%s %.1f %s %s" $check [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        report_checks -from $registers -to $registers -path_delay $delay -group_path_count 5 -fields {slew cap fanout} \
            -digits 1 >> $::env(REPORT)
    }
    foreach {side ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
        set option [expr {$side eq "inputs" ? "-from" : "-to"}]
        set ends [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
            set worst [lindex $ends 0]
            puts $summary [format "ports %s %s %.1f %s %s" $check $side [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# Paths into the sensor's configuration pins and out of its alarm
if {[info exists ::env(SENSOR)]} {
    set config [get_pins $::env(SENSOR)/config*]
    set alarm [get_pins $::env(SENSOR)/alarm]
    puts $summary "sensor pins [llength $config] [llength $alarm]"
    foreach {check delay} {setup max hold min} {
        foreach pin $config {
            set ends [find_timing_paths -to $pin -path_delay $delay]
            if {[llength $ends] == 0} {
                puts $summary "sensor config $check [get_full_name $pin] none"
                continue
            }
            set end [lindex $ends 0]
            puts $summary [format "sensor config %s %s %.1f %s" $check [get_full_name $pin] [get_property $end slack] \
                [get_full_name [get_property $end startpoint]]]
        }
        set ends [find_timing_paths -through $alarm -path_delay $delay]
        if {[llength $ends] == 0} {
            puts $summary "sensor alarm $check [get_full_name $alarm] none"
        } else {
            set end [lindex $ends 0]
            puts $summary [format "sensor alarm %s %s %.1f %s" $check [get_full_name [get_property $end endpoint]] \
                [get_property $end slack] [get_full_name [get_property $end startpoint]]]
        }
        report_checks -to $config -path_delay $delay -digits 1 > $::env(SENSOR_REPORT).config_$check
        report_checks -through $alarm -path_delay $delay -digits 1 > $::env(SENSOR_REPORT).alarm_$check
    }
}
puts $summary "end"
close $summary
