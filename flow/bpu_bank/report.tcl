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

# Write each SRAM clock pin's latency against the registers' mean, its slew and its gate's distance
proc report_sram_clocks {stage} {
    global reports
    set block [ord::get_db_block]
    set file [open $reports/${stage}_sram_clock.rpt w]
    puts $file [format "%-16s %8s %8s %8s %8s %8s %8s %8s %8s %8s" sram gate_um ss_ps mean_ss \
        ss_diff ff_ps mean_ff ff_diff slew_ss slew_ff]
    set means {}
    foreach corner {ss ff} { dict set means $corner [mean_clock_arrival clk $corner] }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set pin [get_pins $name/clk]
        set gate [$block findInst [string map {u_ram u_clock_gate.u_cell} $name]]
        if {$gate eq "NULL"} { error "report: $name has no clock gate" }
        set pin_box [[$inst findITerm clk] getBBox]
        set gate_box [[$gate findITerm GCLK] getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$pin_box xCenter] - [$gate_box xCenter]) \
            + abs([$pin_box yCenter] - [$gate_box yCenter])}]]
        set row [list [string map {.u_ram ""} $name] [format %.1f $distance]]
        foreach corner {ss ff} {
            set arrival [clock_arrival $pin $corner]
            set mean [dict get $means $corner]
            lappend row [format %.1f $arrival] [format %.1f $mean] [format %+.1f [expr {$arrival - $mean}]]
        }
        foreach corner {ss ff} {
            with_output_to_variable text { report_slews -scenes $corner -digits 1 $pin }
            if {![regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} { error "report: no rising slew at $name/clk" }
            lappend row $slew
        }
        puts $file [format "%-16s %8s %8s %8s %8s %8s %8s %8s %8s %8s" {*}$row]
    }
    close $file
    set file [open $reports/${stage}_sram_clock.rpt]
    puts [read $file]
    close $file
}
