# Top stage reports

# Count the logic levels of a path as the cell outputs after its startpoint
proc path_levels {path_end} {
    set levels 0
    foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr levels }
    }
    return $levels
}

# Setup and hold of each corner, in ps
proc corner_slacks {} {
    set lines {}
    foreach scene [sta::scenes] {
        set values [list [$scene name]]
        foreach side {max min} {
            lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        lappend lines $values
    }
    return $lines
}

# Write the stage's timing, clock tree, worst paths and utilization to reports/STAGE.rpt and the log
proc report_stage {stage} {
    global reports
    set file [open $reports/$stage.rpt w]
    set block [ord::get_db_block]

    # Slack by corner
    puts $file [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach line [corner_slacks] {
        puts $file [format "%-8s %10.1f %12.1f %10.1f %12.1f" {*}$line]
    }

    # Ten worst setup and hold endpoints
    foreach side {max min} {
        puts $file "\n[format {%-5s %-9s %-6s %-50s %s} $side slack levels start end]"
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
            puts $file [format "%-5s %-9.1f %-6d %-50s %s" $side [get_property $path_end slack] [path_levels $path_end] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }

    # Utilization of the core by cells, taps and macros
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isFiller]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match SDF* [$master getName]]} { incr flops }
        }
    }
    set die [$block getDieArea]
    puts $file [format "\ndie                %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    puts $file [format "core               %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
    puts $file [format "cells              %d (%d scan flops), %.1f um2" $cells $flops $cell_area]
    puts $file [format "macros             %.1f um2" $macro_area]
    puts $file [format "utilization        %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $file

    set file [open $reports/$stage.rpt]
    puts [read $file]
    close $file
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 \
        > $reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
}

# Write the clock arrival at the registers and bank pins of each corner
proc report_clock_tree {stage} {
    global reports bank_master
    set file [open $reports/${stage}_clock.rpt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach group {registers ports banks} {
            set arrivals {}
            if {$group eq "banks"} {
                set pins [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "name == clk"]
            } elseif {$group eq "ports"} {
                set pins [port_register_clock_pins]
            } else {
                set pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
            }
            foreach pin $pins {
                set arrival [clock_arrival $pin $corner]
                if {$arrival ne ""} { lappend arrivals $arrival }
            }
            if {[llength $arrivals] == 0} continue
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $file [format "%-4s %-10s %5d pins, clk arrival %6.1f to %6.1f ps, mean %6.1f ps" $corner $group \
                [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
        }
    }
    close $file
    set file [open $reports/${stage}_clock.rpt]
    puts [read $file]
    close $file
}

# Mean of the early and late rise arrival of clk at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Clock pins of the registers on the paths of the data ports
proc port_register_clock_pins {} {
    set cells [concat [get_fanout -from [data_inputs] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {[get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { lappend pins $pin }
    }
    return $pins
}

# Input ports other than the clock and scan enable, which is constant in every sign-off mode
proc data_inputs {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_en"} { lappend ports $port }
    }
    return $ports
}

# Hang each port register whose clock arrives more than WINDOW ps from the port registers' mean at
# SS on the tree's leaf net within REACH um that brings it nearest the mean, assuming the same last
# hop. Only registers on leaves of the ungated tree move, and only to such leaves.
proc balance_port_registers {window reach} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match clknet_* $name] || [string match clknet_spare_* $name]} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![string match clkbuf_*_clk [[$driver getInst] getName]]} continue
        set sinks 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal] && [$iterm isClocked]} { incr sinks } }
        if {$sinks == 0} continue
        set origin [[$driver getInst] getLocation]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend leaves [list $net [lindex $origin 0] [lindex $origin 1] [clock_arrival $pin SS]]
    }
    set arrivals {}
    foreach pin [port_register_clock_pins] {
        set arrival [clock_arrival $pin SS]
        if {$arrival ne ""} { lappend arrivals [list $pin $arrival] }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set reach_dbu [ord::microns_to_dbu $reach]
    set moved 0
    foreach entry $arrivals {
        lassign $entry pin arrival
        if {abs($arrival - $mean) <= $window} continue
        set iterm [$block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "" || ![string match clkbuf_*_clk [[$driver getInst] getName]]} continue
        set hop [expr {$arrival - [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] SS]}]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_error [expr {abs($arrival - $mean)}]
        foreach leaf $leaves {
            lassign $leaf candidate leaf_x leaf_y leaf_arrival
            if {$candidate eq $net || $leaf_arrival eq ""} continue
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_dbu} continue
            set error [expr {abs($leaf_arrival + $hop - $mean)}]
            if {$error < $best_error - 2} { set best $candidate; set best_error $error }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    puts [format "clock tree: %d of %d port registers moved to leaves nearer the mean of %.1f ps at SS" \
        $moved [llength $arrivals] $mean]
}
