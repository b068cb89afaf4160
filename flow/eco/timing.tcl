# Slack of the paths that the ECO touches

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set db $::env(ECO_TIMING_DB)
set spef $::env(ECO_TIMING_SPEF)
set sdc $::env(ECO_TIMING_SDC)
set mode $::env(ECO_TIMING_MODE)
set out [open $::env(ECO_TIMING_OUT) w]

# Read both corners, the layout and its extracted wires, and one mode's constraints
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
}
read_db $db
source $platform/setRC.tcl

# Port budgets count from the propagated clocks, so the wires are read before the constraints
set ::clock_tree_built 1
foreach corner $timing_corners { read_spef -corner $corner $spef }
read_sdc $sdc
set_propagated_clock [all_clocks]

proc worst {side corner args} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# One line for each item, with setup at SS and FF and hold at SS and FF
proc item {name args} {
    foreach {side corner} {max SS max FF min SS min FF} {
        set result [worst $side $corner {*}$args]
        if {$result eq ""} {
            puts $::out [join [list $::mode $name $side $corner none - -] \t]
        } else {
            lassign $result slack from to
            puts $::out [join [list $::mode $name $side $corner [format %.1f $slack] $from $to] \t]
        }
    }
}

set block [ord::get_db_block]
set items [split [string trim $::env(ECO_TIMING_ITEMS)] \n]
foreach line $items {
    lassign $line name kind object
    switch $kind {
        from_port { set found [get_ports -quiet $object] }
        to_port { set found [get_ports -quiet $object] }
        through { set found [get_nets -quiet $object] }
        to_pin - from_pin { set found [get_pins -quiet $object] }
    }
    if {![llength $found]} {
        puts $out [join [list $mode $name - - absent - -] \t]
        continue
    }
    switch $kind {
        from_port { item $name -from $found }
        to_port { item $name -to $found }
        through { item $name -through $found }
        to_pin { item $name -to $found }
        from_pin { item $name -from $found }
    }
}
close $out
