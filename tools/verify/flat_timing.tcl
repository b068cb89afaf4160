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

# The port budgets count from the mean clock arrival over the top's own registers, as at the top's
# sign-off, where the banks are macros. The at_mean_arrival that the constraints source would also
# take the banks' registers here, so it is replaced while they are read. Each budget counts
# from a virtual copy of its clock with that mean as latency, so it does not depend on which arrival
# of a reference pin the timer takes.
proc real_clocks {} {
    lmap clock [all_clocks] { expr {[string match *_mean [get_name $clock]] ? [continue] : $clock} }
}
proc in_bank {name} {
    global banks
    expr {[regexp {^([^/]+)/} $name -> head] && $head in $banks}
}
proc top_register_latencies {clock} {
    set_propagated_clock [real_clocks]
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[in_bank [get_full_name $cell]]} continue
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue

        # Take the midpoint of the early and late rising arrival; a register of another clock is left out
        with_output_to_variable text { report_arrival -digits 6 $pin }
        set arrivals [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
        if {![llength $arrivals]} { error "flat: no rising clock arrival read at [get_full_name $pin]" }
        foreach {- reached early late} $arrivals {
            if {$reached eq $clock} { dict set found [get_full_name $pin] [expr {($early + $late) / 2}] }
        }
    }
    return $found
}
proc top_mean_arrival {clock} {
    global summary
    set clock [get_name [lindex [get_clocks $clock] 0]]
    set virtual ${clock}_mean
    if {[llength [get_clocks -quiet $virtual]]} { return [list -clock $virtual] }

    set latencies [top_register_latencies $clock]
    if {![dict size $latencies]} { error "flat: $clock reaches no register of the top" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set ranked [lmap {pin time} $latencies { list [expr {abs($time - $mean)}] $pin }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    puts $summary [format "reference %s %.1f %d %s %.1f" $clock $mean [dict size $latencies] $nearest \
        [dict get $latencies $nearest]]

    set real [lindex [get_clocks $clock] 0]
    set edges [lmap edge [$real waveform] { sta::time_sta_ui $edge }]
    create_clock -name $virtual -period [sta::time_sta_ui [$real period]] -waveform $edges
    set_clock_latency $mean [get_clocks $virtual]
    return [list -clock $virtual]
}
proc replace_mean_arrival {command args} {
    if {[string match *signoff/sdc.tcl* $command]} { proc ::at_mean_arrival {clock} { top_mean_arrival $clock } }
}

# Give each virtual clock the uncertainty of its clock, as the constraints wrote it
proc copy_uncertainty {} {
    set file [file join [file dirname $::env(SUMMARY)] [file rootname [file tail $::env(SUMMARY)]].sdc]
    write_sdc $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach virtual [get_clocks -quiet *_mean] {
        set name [get_name $virtual]
        set clock [string range $name 0 end-5]
        foreach check {setup hold} {
            set value ""
            foreach {- found target} [regexp -all -inline -line "^set_clock_uncertainty -$check (\\S+) (.+)\$" $text] {
                if {[string map {"\[get_clocks \{" "" "\}\]" ""} $target] eq $clock} { set value $found }
            }
            if {$value eq ""} { error "flat: no $check uncertainty of $clock in the constraints as written" }
            set_clock_uncertainty -$check $value [get_clocks $name]
        }
    }
}

# Replace it only behind a built tree; before the tree the budgets count from the clock edge
if {$::env(CLOCKS) eq "propagated"} {
    trace add execution source leave replace_mean_arrival
    read_sdc $::env(SDC)
    trace remove execution source leave replace_mean_arrival
    copy_uncertainty
} else {
    read_sdc $::env(SDC)
}

# The SRAMs have typical views only, so they take twice the cells' derate, as in the bank's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
if {$::env(EXTRA_SDC) ne ""} { read_sdc $::env(EXTRA_SDC) }
if {$::env(CLOCKS) eq "propagated"} { set_propagated_clock [real_clocks] }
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

# Worst path of each class, setup and hold. Registers include the SRAMs; a bank copy's own paths form
# the class bank.
set registers [all_registers]
set top_registers {}
set bank_registers {}
foreach register $registers {
    if {[in_bank [get_full_name $register]]} {
        lappend bank_registers $register
    } else {
        lappend top_registers $register
    }
}
puts $summary "registers [llength $top_registers] [llength $bank_registers]"
set classes [list top [list -from $top_registers -to $top_registers] \
    top-bank [list -from $top_registers -to $bank_registers] \
    bank-top [list -from $bank_registers -to $top_registers] \
    bank [list -from $bank_registers -to $bank_registers] \
    input [list -from [all_inputs -no_clocks]] \
    output [list -to [all_outputs]]]
foreach {check delay} {setup max hold min} {
    foreach {class span} $classes {
        set ends [find_timing_paths {*}$span -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts $summary "path $check $class none"
            continue
        }
        set worst [lindex $ends 0]
        puts $summary [format "path %s %s %.1f %s %s" $check $class [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        set report [open $::env(REPORT) a]
        puts $report "# $check, $class"
        close $report
        report_checks {*}$span -path_delay $delay -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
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
