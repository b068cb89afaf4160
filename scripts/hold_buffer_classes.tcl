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
    if {![string match BUF* $master] && ![string match HB*xp67_* $master]} {
        error "hold classes: hold instance of $master, which is neither a buffer nor a hold cell"
    }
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

# Tell a register by its clock-to-Q arc. A latch, whose D also reaches Q while it is open, is none.
set register_masters {}

proc is_block {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc is_register {cell} {
    global register_masters
    set master [get_property $cell ref_name]
    if {![dict exists $register_masters $master]} {
        set roles {}
        if {![is_block $cell]} {
            foreach arcs [[get_lib_cells -of_objects $cell] timing_arc_sets] { dict set roles [$arcs role] 1 }
        }
        set clocked [expr {[dict exists $roles "Reg Clk to Q"] && ![dict exists $roles "Latch D to Q"]}]
        dict set register_masters $master $clocked
    }
    dict get $register_masters $master
}

# Stop on a sequential cell that the classes do not cover, such as a latch, since the port search
# would pass through it
set seen {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $seen $master]} continue
    dict set seen $master 1
    set sequential [[[sta::sta_to_db_inst $cell] getMaster] isSequential]
    if {$sequential && ![is_register $cell] && ![string match ICG* $master]} {
        error "hold classes: [get_full_name $cell] is a $master, which is neither a register nor a clock gate"
    }
}
puts "hold classes: register masters [lsort [dict keys [dict filter $register_masters value 1]]]"

# Name the role of a pin that a port reaches
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {[get_property $pin is_clock]} { return clock }
    set cell [$pin instance]
    if {[is_block $cell]} { return block }
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[is_register $cell] && $name in {D SI SE}} { return $name }
    if {[string match ICG* $master]} { return [expr {$name eq "SE" ? "SE" : "enable"}] }
    return $master/$name
}

# Sort the input ports by the pins that they reach. A port that reaches a clock pin is a clock, one
# that reaches SE pins the scan enable and one that reaches SI pins a scan input. The rest carry data,
# unless they reach nothing, and the registers whose D they reach are port registers.
set port_registers {}
set roles {}
set scan_inputs {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set kinds {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] { dict lappend kinds [pin_kind $pin] $pin }
    set role [expr {[dict size $kinds] ? "data" : "unused"}]
    foreach {kind label} {SI scan_input SE scan_enable clock clock} {
        if {[dict exists $kinds $kind]} { set role $label }
    }
    dict incr roles $role
    if {$role eq "unused" && $level eq "bank"} { error "hold classes: bank input $name reaches no pin" }
    if {$role ne "data"} {
        if {[dict exists $kinds D]} { error "hold classes: input $name reaches register D pins as well as $role pins" }
        if {$role eq "scan_input"} { lappend scan_inputs $port }
        continue
    }
    if {![dict exists $kinds D]} { error "hold classes: data input $name reaches no register D pin" }

    # Hold the bank to its rule that every input is registered at the port
    set allowed [expr {$level eq "bank" ? {D} : {D enable block}}]
    dict for {kind pins} $kinds {
        if {$kind ni $allowed} {
            error "hold classes: data input $name reaches [get_full_name [lindex $pins 0]] ($kind) without a register"
        }
    }
    foreach pin [dict get $kinds D] { dict set port_registers [get_full_name [$pin instance]] input }
}

# Find the pins that a net reaches past buffers and inverters
proc reached {pins} {
    set found {}
    foreach pin $pins {
        foreach load [loads_of $pin] {
            if {![$load is_top_level_port]} {
                set cell [$load instance]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    lappend found {*}[reached [buffer_pin $cell output]]
                    continue
                }
            }
            lappend found $load
        }
    }
    return $found
}

# Follow each scan chain from SI to SI. A chain whose last flop reaches a block pin enters the block,
# since the flow stitches the top's flops ahead of the bank chains, and the ports that this flop drives
# then carry data. Otherwise the flop must drive exactly one port, the scan output.
set scan_outputs {}
foreach port $scan_inputs {
    set from [list [sta::get_port_pin $port]]
    set flops {}
    while 1 {
        set ends [reached $from]
        set next [lmap pin $ends { if {[pin_kind $pin] ne "SI"} continue; set pin }]
        if {![llength $next]} break
        if {[llength $next] > 1} {
            error "hold classes: the scan chain from [get_full_name $port] forks after [dict size $flops] flops"
        }
        set cell [[lindex $next 0] instance]
        if {[dict exists $flops [get_full_name $cell]]} {
            error "hold classes: the scan chain from [get_full_name $port] loops at [get_full_name $cell]"
        }
        dict set flops [get_full_name $cell] 1
        set from [get_pins -of_objects $cell -filter "direction == output"]
    }
    set exits [lmap pin $ends { if {[pin_kind $pin] ne "port"} continue; set pin }]
    if {[llength [lmap pin $ends { if {[pin_kind $pin] ne "block"} continue; set pin }]]} {
        set exit "a block"
    } elseif {[llength $exits] == 1} {
        set exit [get_full_name [lindex $exits 0]]
        dict set scan_outputs $exit 1
    } else {
        error "hold classes: the scan chain from [get_full_name $port] ends at [llength $exits] ports after\
            [dict size $flops] flops"
    }
    puts "hold classes: scan chain from [get_full_name $port], [dict size $flops] flops to $exit"
}

# Add the registers that drive the other output ports. At the bank every one must come from a register.
set outputs 0
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    if {[dict exists $scan_outputs $name]} continue
    incr outputs
    set starts [lmap pin [get_fanin -to $port -startpoints_only -flat] {
        if {[$pin is_top_level_port] && [get_full_name $pin] eq $name} continue
        set pin
    }]
    if {![llength $starts] && $level eq "bank"} { error "hold classes: output $name is driven from no register" }
    foreach pin $starts {
        if {![$pin is_top_level_port] && [is_register [$pin instance]]} {
            set register [get_full_name [$pin instance]]
            dict set port_registers $register [expr {[dict exists $port_registers $register] ? "both" : "output"}]
        } elseif {$level eq "bank"} {
            error "hold classes: output $name is driven from [get_full_name $pin] without a register"
        }
    }
}
set sides {}
dict for {register side} $port_registers { dict incr sides $side }
puts "hold classes: input ports by role: $roles; [dict size $scan_outputs] scan outputs, $outputs other outputs"
puts "hold classes: port registers [dict size $port_registers] by side: $sides"
if {![dict size $port_registers]} { error "hold classes: no port register found" }

# Name the class of the pin that a chain ends at
proc pin_class {pin} {
    global sram_masters port_registers
    if {[$pin is_top_level_port]} { return output_port }
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    regsub {\[.*} $port {} port
    if {[is_block $cell]} {
        set groups {addr_in sram_address wd_in sram_write_data we_in sram_write_enable ce_in sram_chip_enable}
        if {$master in $sram_masters} {
            return [expr {[dict exists $groups $port] ? [dict get $groups $port] : "sram_other_$port"}]
        }
        if {$master eq "bpu_bank"} { return bank_input }
        return macro_${master}_$port
    }
    if {[is_register $cell]} {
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
