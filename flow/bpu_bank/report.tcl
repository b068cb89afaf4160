# Bank stage reports

# Count the logic levels of a path as the cell outputs after its startpoint
proc path_levels {path_end} {
    set levels 0
    foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr levels }
    }
    return $levels
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "report: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Write the stage's timing, worst paths and utilization to reports/STAGE.rpt and the log
proc report_stage {stage} {
    global reports
    set file [open $reports/$stage.rpt w]
    set block [ord::get_db_block]

    # Slack over all corners, then at each corner
    puts $file [format "worst setup slack  %.1f ps" [sta::worst_slack -max]]
    puts $file [format "total negative     %.1f ps" [sta::total_negative_slack -max]]
    puts $file [format "worst hold slack   %.1f ps" [sta::worst_slack -min]]
    puts $file [format "hold negative      %.1f ps" [sta::total_negative_slack -min]]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach side {max min} name {setup hold} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
            puts $file [format "%-6s at %-10s %.1f ps" $name $corner [get_property $path slack]]
        }
    }

    # Ten worst endpoints
    puts $file "\n[format {%-9s %-6s %-50s %s} slack levels start end]"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts $file [format "%-9.1f %-6d %-50s %s" [get_property $path_end slack] [path_levels $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }

    # Utilization of the core by cells, taps and macros, without fillers
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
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
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
}
