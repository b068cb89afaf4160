# Clock arrivals and port slacks behind the hand-off constraints

set level $::env(LEVEL)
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

# Read either the hand-off constraints, or the committed ones as the layout flow applies them
if {[info exists ::env(HANDOFF_SDC)]} {
    set label handoff
    read_sdc $::env(HANDOFF_SDC)
} elseif {$mode eq "func"} {
    set label flow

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
    read_constraints
} else {
    set label flow

    # Read the mode with scan_en free from the start, since the budget helper measures the clock
    # arrivals while the file is read. A constant 1 on the test enable of a kit clock gate makes
    # OpenSTA drop the gate's unconditional clock arc, the only one with a rising edge.
    set source [open constraints/${design}_$mode.sdc]
    set copy [open $work/${design}_${mode}_free.sdc w]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} continue
        puts $copy $line
    }
    close $source
    close $copy
    read_sdc $work/${design}_${mode}_free.sdc
}
set_propagated_clock [all_clocks]
set stem $work/${design}_${mode}_${view}_$label

# Early and late rising arrival of a clock at a pin
proc rising_arrival {name pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[^:\\s\]+):(\\S+)" $text -> early late]} {
        error "constraints: cannot read the arrival of $name at [get_full_name $pin]"
    }
    list $early $late
}

# Write, for each clock, the mean arrival at the level's own registers and the early and late
# arrival at the register nearest it, which is where the committed budgets count from. A
# generated clock also gets its early and late arrival at its source pin.
if {$label eq "flow"} {
    set file [open $stem.arrival w]
    puts $file "corner $corner"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set mean [mean_clock_arrival $name]
        set reference [lindex [at_mean_arrival $name] 3]
        lassign [rising_arrival $name $reference] early late
        set line "$name [format %.3f $mean] [format %.3f $early] [format %.3f $late] [get_full_name $reference]"
        if {[get_property $clock is_generated]} {
            lassign [rising_arrival $name [lindex [get_property $clock sources] 0]] source_early source_late
            append line " [format %.3f $source_early] [format %.3f $source_late]"
        }
        puts $file $line
        puts [format "constraints: %s %s %s, %s arrives at %.1f ps on the mean, at %s %.1f early and %.1f late" \
            $design $mode $corner $name $mean [get_full_name $reference] $early $late]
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
