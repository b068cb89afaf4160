# Hold buffer chains and their slack

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram_256x128}
set_thread_count 4
puts "hold classes: $level, $mode at $corner, $::env(DEF)"

# Read the cell, SRAM and block abstracts
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} { lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach sram $sram_masters { lappend lef_files $platform/lef/$sram.lef }
if {$level eq "top"} { lappend lef_files $::env(BANK_VIEWS)/bpu_bank.lef views/droop_sensor.lef }
foreach lef $lef_files { read_lef $lef }

# Read the corner's libraries, the sequential ones from the mended copies
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty $::env(MENDED)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, which every corner reads, as the sign-off does
foreach sram $sram_masters { read_liberty $platform/lib/NLDM/$sram.lib }
if {$level eq "top"} {
    set suffix [string tolower $corner]
    read_liberty $::env(BANK_VIEWS)/bpu_bank_$suffix.lib
    read_liberty views/droop_sensor_$suffix.lib
}

# Read the layout
read_def $::env(DEF)
set_cmd_units -time ps

# Find the hold buffers
set holds [get_cells hold*]
set masters {}
foreach cell $holds { dict incr masters [get_property $cell ref_name] }
puts "hold classes: [llength $holds] instances named hold*: $masters"
foreach master [dict keys $masters] {
    if {![string match BUF* $master]} { error "hold classes: hold instance of $master, which is no buffer" }
}

proc is_hold {pin} {
    expr {![$pin is_top_level_port] && [string match hold* [get_full_name [$pin instance]]]}
}

proc buffer_pin {cell direction} {
    lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0
}

proc connected {pin} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} { lappend found [$pins next] }
    $pins finish
    return $found
}

proc loads_of {pin} {
    lmap other [connected $pin] { if {![$other is_load]} continue; set other }
}

proc driver_of {pin} {
    foreach other [connected $pin] {
        if {[$other is_driver]} { return $other }
    }
    return ""
}

# Find the registers whose D is fed from an input port
set port_names {lookup_valid lookup_bimodal_index lookup_rows lookup_tags update_valid update_data
    prefetch_valid prefetch_group prefetch_hcount prefetch_new_slot prefetch_new_generation prefetch_old_valid
    prefetch_old_slot prefetch_old_generation reset_n}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk scan_en}} { lappend inputs $port }
}
set fed {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} { dict set fed [get_full_name [get_cells -of_objects $pin]] 1 }
}

# The bank's port registers are those named in the list, the top's those fed from its inputs. A name
# counts up to its first dot, bracket or synthesis suffix, so that reset_n$_DFF_P_ is one of them.
set port_registers {}
if {$level eq "bank"} {
    set named {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[lindex [split $name {.[$}] 0] in $port_names} { dict set named $name 1 }
    }
    set port_registers $named
    set both [llength [lmap name [dict keys $named] { if {![dict exists $fed $name]} continue; set name }]]
    puts "hold classes: port registers [dict size $named] by name, [dict size $fed] fed from inputs, $both in both"
    foreach name [lsort [dict keys $fed]] {
        if {![dict exists $named $name]} { puts "hold classes: fed from inputs but not named: $name" }
    }
} else {
    set port_registers $fed
    puts "hold classes: port registers [dict size $fed] fed from inputs"
}

# Name the class of the pin that a chain ends at
proc pin_class {pin} {
    global sram_masters port_registers
    if {[$pin is_top_level_port]} { return output_port }
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    regsub {\[.*} $port {} port
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set groups {addr_in sram_address wd_in sram_write_data we_in sram_write_enable ce_in sram_chip_enable}
        if {$master in $sram_masters} {
            return [expr {[dict exists $groups $port] ? [dict get $groups $port] : "sram_other_$port"}]
        }
        if {$master eq "bpu_bank"} { return bank_input }
        return macro_${master}_$port
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        if {$port eq "SI"} { return scan_input }
        if {$port eq "D"} {
            return [expr {[dict exists $port_registers [get_full_name $cell]] ? "port_register" : "data_input"}]
        }
        if {$port eq "SE"} { return scan_enable }
        return register_$port
    }
    if {[string match ICG* $master]} {
        return [expr {$port eq "ENA" ? "clock_gate_enable" : "clock_gate_$port"}]
    }
    return logic
}

# Build each chain from its first buffer to a buffer that drives other loads
set chains {}
foreach cell $holds {
    set output [buffer_pin $cell output]
    set others [lmap pin [loads_of $output] { if {[is_hold $pin]} continue; set pin }]
    set followers [lmap pin [loads_of $output] { if {![is_hold $pin]} continue; set pin }]
    if {![llength $others] && [llength $followers]} continue
    set members [list $cell]
    set input [buffer_pin $cell input]
    while {[set driver [driver_of $input]] ne "" && [is_hold $driver]} {
        set previous [$driver instance]
        set members [linsert $members 0 $previous]
        set input [buffer_pin $previous input]
    }
    lappend chains [list $members $input $output $others]
}
puts "hold classes: [llength $chains] chains"

# Read the parasitics, and the mode's constraints on the propagated clocks as the sign-off does. The
# port budgets count from the mean clock arrival, which the constraints' helper measures only on a
# built tree, and the parasitics are read again after the constraints, which reduce each net once.
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/[expr {$level eq "bank" ? "bpu_bank" : "bpu"}]_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)
set worst [worst_slack -min]
puts "hold classes: worst hold slack [format %.3f $worst] ps"

proc slack_of {pin} {
    set slack [get_property $pin slack_min]
    expr {$slack eq "INF" ? "inf" : $slack}
}

proc least {pins} {
    set found ""
    set lowest inf
    foreach pin $pins {
        set slack [slack_of $pin]
        if {$found eq "" || ($slack ne "inf" && ($lowest eq "inf" || $slack < $lowest))} {
            set found $pin
            set lowest $slack
        }
    }
    return $found
}

# Find the endpoint of the worst hold path through a pin. When every load of the chain is an endpoint,
# the loads tell it. Past logic, a path search finds the endpoint that the chain's worst path reaches.
proc endpoint_of {pin} {
    set loads [loads_of $pin]
    if {"logic" ni [lmap load $loads { pin_class $load }]} { return [least $loads] }
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return [least $loads] }
    [lindex $ends 0] pin
}

proc number {value} {
    expr {$value eq "inf" ? "inf" : [format %.3f $value]}
}

# Measure each chain: the hold slack through it and its delay from the first input to the last
# output, in all and buffer by buffer, on the edge with the least slack without the chain
set table [open $::env(TABLE) w]
puts $table [join {chain buffers loads load_classes endpoint endpoint_class endpoint_slack slack delay without stages} \t]
foreach chain $chains {
    lassign $chain members input output others
    set endpoint [endpoint_of $output]
    set steps [concat [lmap cell $members { buffer_pin $cell input }] [list $output]]
    set through inf
    set delay ""
    set without inf
    set stages {}
    foreach edge {rise fall} {
        set slack [get_property $output slack_min_$edge]
        if {$slack eq "INF"} continue
        set times [lmap pin $steps { get_property $pin arrival_min_$edge }]
        set span [expr {[lindex $times end] - [lindex $times 0]}]
        if {$through eq "inf" || $slack < $through} { set through $slack }
        if {$without eq "inf" || $slack - $span < $without} {
            set without [expr {$slack - $span}]
            set delay $span
            set stages {}
            for {set step 1} {$step < [llength $times]} {incr step} {
                lappend stages [format %.3f [expr {[lindex $times $step] - [lindex $times $step-1]}]]
            }
        }
    }
    set names [lmap cell $members { get_full_name $cell }]
    puts $table [join [list [lindex $names end] [join $names ,] [join [lmap pin $others { get_full_name $pin }] ,] \
        [join [lmap pin $others { pin_class $pin }] ,] [expr {$endpoint eq "" ? "" : [get_full_name $endpoint]}] \
        [expr {$endpoint eq "" ? "none" : [pin_class $endpoint]}] [number [expr {$endpoint eq "" ? "inf" : [slack_of $endpoint]}]] \
        [number $through] [expr {$delay eq "" ? "" : [format %.3f $delay]}] [number $without] [join $stages ,]] \t]
}
puts $table [join [list worst [format %.3f $worst]] \t]
puts $table end
close $table
puts "hold classes: wrote $::env(TABLE)"
