# Clock arrivals and port slacks behind the hand-off constraints

set level $::env(LEVEL)
set committed $::env(SET)
set mode $::env(MODE)
set view $::env(VIEW)
set work $::env(HANDOFF_WORK)/constraints
set corner [dict get {ss SS tt TT ff FF} $view]
file mkdir $work

# Load one corner of the finished layout with its delivered parasitics, the sign-off's own
# extraction. Each level is read from its DEF, as the sign-off reads it, because the port budget
# helper picks the reference registers from arrivals that agree to a hundredth of a ps, and only
# this reading picks the sign-off's.
if {$level eq "top"} {
    source flow/bpu/settings.tcl
    set layout $build/8_final.def
} else {
    source flow/bpu_bank/config.tcl
    set layout $build/6_final.def
}
set_thread_count 2
foreach lef $lef_files { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_def $layout
read_spef $::env(HANDOFF_WORK)/$design.spef
set ::clock_tree_built 1

# Read either the hand-off constraints, or the committed ones of the grade as the layout flow
# applies them
if {[info exists ::env(HANDOFF_SDC)]} {
    set label handoff
    read_sdc $::env(HANDOFF_SDC)
} elseif {$mode eq "func"} {
    set label flow
    set func_sdc constraints/$committed.sdc

    # Run the body of with_output_to_variable in the caller's frame. OpenROAD runs it in a frame
    # of its own, where the bank's read_constraints loses its variables and reads nothing, with
    # the error swallowed.
    rename with_output_to_variable {}
    proc with_output_to_variable {name body} {
        upvar 1 $name text
        sta::redirect_string_begin
        set status [catch {uplevel 1 $body} result]
        set text [sta::redirect_string_end]
        return -code $status $result
    }

    # Read them as the top's hold stage does, without the exceptions that only steer the repairs on
    # estimated wires before it
    set ::hold_stage 1
    read_constraints
} else {
    set label flow

    # Read the mode with scan_en free from the start, since the budget helper measures the clock
    # arrivals while the file is read. A constant 1 on the test enable of a kit clock gate makes
    # OpenSTA drop the gate's unconditional clock arc, the only one with a rising edge.
    set source [open constraints/$committed.sdc]
    set copy [open $work/${committed}_free.sdc w]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} continue
        puts $copy $line
    }
    close $source
    close $copy
    read_sdc $work/${committed}_free.sdc
}
set_propagated_clock [all_clocks]
set stem $work/${committed}_${view}_$label

# Early and late rising arrival of a clock at a pin
proc rising_arrival {name pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[^:\\s\]+):(\\S+)" $text -> early late]} {
        error "constraints: cannot read the arrival of $name at [get_full_name $pin]"
    }
    list $early $late
}

# Clock pins of the registers that a functional port reaches through logic alone, or that reach
# one, on the rising edge of a clock or of a clock generated from it. The scan ports and the clock sources are left out, and so
# are the spare cells, clock gates and macros.
proc port_registers {clock clock_ports} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in $clock_ports || [string match scan_* $port_name]} continue
        switch [get_property $port direction] {
            input { lappend inputs $port }
            output { lappend outputs $port }
        }
    }
    set touched {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set touched [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set touched [get_full_name [get_cells -of_objects $pin]] 1
    }
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {![dict exists $touched $cell_name] || [string match spare_* $cell_name]} continue
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend found $pin
    }
    return $found
}

# Write, for each clock, the mean arrival at the level's own registers, the delivered reference
# and the sign-off's. The delivered one is the functional port register nearest the mean, never
# a spare flop, whose clock a metal-only change may move. The sign-off helper takes whichever
# register lies nearest. A generated clock also gets its early and late arrival at its source pin.
if {$label eq "flow"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set file [open $stem.arrival w]
    puts $file "corner $corner"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set mean [mean_clock_arrival $name]
        puts $file "clock $name [format %.3f $mean]"

        # Pick the delivered reference
        set best {}
        foreach pin [port_registers $name $clock_ports] {
            if {[catch {rising_arrival $name $pin} arrival]} continue
            lassign $arrival early late
            set offset [expr {abs(($early + $late) / 2 - $mean)}]
            lappend best [list $offset [get_full_name $pin] $early $late]
        }
        if {![llength $best]} { error "constraints: no functional port register on $name" }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0] - reference early late
        puts $file [format "reference %s %.3f %.3f %s" $name $early $late $reference]

        # Note the sign-off helper's pick beside it
        set helper [lindex [at_mean_arrival $name] 3]
        lassign [rising_arrival $name $helper] helper_early helper_late
        puts $file [format "signoff %s %.3f %.3f %s" $name $helper_early $helper_late [get_full_name $helper]]

        if {[get_property $clock is_generated]} {
            lassign [rising_arrival $name [lindex [get_property $clock sources] 0]] source_early source_late
            puts $file [format "source %s %.3f %.3f" $name $source_early $source_late]
        }
        puts [format "constraints: %s %s, %s arrives at %.1f ps on the mean, at %s %.1f early and %.1f late,\
            at the sign-off's %s %.1f early and %.1f late" $committed $corner $name $mean $reference $early $late \
            [get_full_name $helper] $helper_early $helper_late]
    }
    close $file
    write_sdc $stem.sdc
}

# Write the worst setup and hold slack of every signal port that is not a clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set file [open $stem.slack w]
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports || [get_property $port direction] ni {input output}} continue
    puts $file "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min] [get_property $port direction]"
}
close $file
puts "constraints: wrote $stem.slack"
