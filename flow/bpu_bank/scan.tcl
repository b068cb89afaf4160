# Bank scan insertion

# Swap every flop for its mux-D scan twin, which keeps the name, and drive its enable from scan_en.
# The twin has a different pin set, so the instance is made anew rather than swapped in place.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
        set twin [$db findMaster SDFHx${size}_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} { error "scan: [$inst getName] is a $master, which has no scan twin" }
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# Order the flops of one chain up the west half of its region row by row, then down the east half
proc chain_order {flops} {
    set row 4.32
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set rows {}
        foreach flop $part { dict lappend rows [expr {int([lindex $flop 2] / $row)}] $flop }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set east 1
        foreach key $keys {
            set line [lsort -real -index 1 [dict get $rows $key]]
            if {!$east} { set line [lreverse $line] }
            set east [expr {!$east}]
            foreach flop $line { lappend order [lindex $flop 0] }
        }
    }
    return $order
}

# Remove the buffers, inverters and tie cells that drive a net nothing reads any more, back to
# the first cell that still has a load. Synthesis leaves a tie cell and a buffer on each scan output.
proc remove_unread {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getId]] || [llength [$current getBTerms]]} continue
        dict set seen [$current getId] 1
        set drivers {}
        set loads 0
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
        }
        if {$loads} continue
        foreach inst $drivers {
            if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
            }
            odb::dbInst_destroy $inst
        }
        if {[llength [$current getITerms]] == 0} { odb::dbNet_destroy $current }
    }
}

# Stitch the chains by location after a first placement. The flops are split by x into one
# region for each chain, which runs from scan_in[i] to scan_out[i]. The scan flops have only QN,
# so each link inverts, which the shift test allows for.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set flops [lsort -real -index 1 $flops]
    set size [expr {int(ceil([llength $flops] / double($chains)))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [chain_order [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]

        # Input port to the first flop
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} { error "scan: the ports of chain $chain are missing" }
        set net [$input getNet]
        [[lindex $order 0] findITerm SI] connect $net

        # Each flop to the next
        for {set link 1} {$link < [llength $order]} {incr link} {
            set from [[lindex $order [expr {$link - 1}]] findITerm QN]
            set net [$from getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_$link"]
                $from connect $net
            }
            [[lindex $order $link] findITerm SI] connect $net
        }

        # Last flop to the output port, whose tie cell and buffer from the RTL go
        set last [[lindex $order end] findITerm QN]
        set net [$last getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_out"]
            $last connect $net
        }
        set old [$output getNet]
        $output disconnect
        if {$old ne "NULL"} { remove_unread $old }
        $output connect $net
        puts "scan: chain $chain has [llength $order] flops"
    }
}

# Scan inputs, ports and partition pins reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found [list flop $iterm]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend found [list block $iterm]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Flops of the chain that starts at a scan input port, in shift order, and the pin or port it ends at
proc trace_chain {port} {
    set block [ord::get_db_block]
    set links [scan_loads [[$block findBTerm $port] getNet]]
    set flops {}
    while {1} {
        if {[llength $links] != 1} { error "scan: a link of the chain from $port reaches [llength $links] scan inputs" }
        lassign [lindex $links 0] kind target
        if {$kind ne "flop"} { return [list $flops $target] }
        set flop [$target getInst]
        lappend flops $flop
        set links [scan_loads [[$flop findITerm QN] getNet]]
    }
}

# Order flops to follow the clock leaves: the leaves in a nearest-neighbour walk from the chain's
# start, and the flops of each leaf likewise, so that most shift hops stay within one leaf
proc leaf_order {flops start_x start_y} {
    set leaves {}
    foreach flop $flops {
        set box [$flop getBBox]
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
            [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach member $members { set x [expr {$x + [lindex $member 1]}]; set y [expr {$y + [lindex $member 2]}] }
        lappend groups [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    set x $start_x
    set y $start_y
    foreach group [nearest_walk $groups $x $y] {
        foreach member [nearest_walk [lindex $group 0] $x $y] {
            lappend order [lindex $member 0]
            lassign [lrange $member 1 2] x y
        }
    }
    return $order
}

# Visit points {item x y} from a start, each time going to the nearest one left
proc nearest_walk {points x y} {
    set order {}
    while {[llength $points]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend order $point
        lassign [lrange $point 1 2] x y
    }
    return $order
}

# Stitch a chain again in leaf order, from the scan input port to the pin or port it ended at.
# Buffers and inverters left on the old links with no load are removed.
proc restitch_chain {port} {
    set block [ord::get_db_block]
    lassign [trace_chain $port] flops tail
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set port_box [[$block findBTerm $port] getBBox]
    set order [leaf_order $flops [$port_box xCenter] [$port_box yCenter]]

    # Keep spare flops off the chain's ends, which are port paths held to the register mean
    set ends [lmap flop $order { if {[string match spare_* [$flop getName]]} continue else { set flop } }]
    if {[llength $ends] >= 2} {
        set first [lindex $ends 0]
        set last [lindex $ends end]
        set order [concat [list $first] [lmap flop $order { if {$flop eq $first || $flop eq $last} continue else { set flop } }] [list $last]]
    }

    # Cut the old links
    set old {}
    foreach flop $flops {
        set input [$flop findITerm SI]
        lappend old [$input getNet]
        $input disconnect
    }
    lappend old [$tail getNet]
    $tail disconnect

    # Link the new order
    [[lindex $order 0] findITerm SI] connect $head
    set hops 0
    foreach from $order to [concat [lrange $order 1 end] [list ""]] {
        set output [$from findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$from getId]"]
            $output connect $net
        }
        if {$to eq ""} {
            $tail connect $net
        } else {
            [$to findITerm SI] connect $net
            if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr hops }
        }
    }
    foreach net $old { if {$net ne "NULL" && $net ne $head} { remove_unread $net } }
    puts "scan: chain from $port restitched, [llength $order] flops, $hops hops between clock leaves"
}
