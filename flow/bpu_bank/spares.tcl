# Spare cells

# One module: its cells in the order they are laid in a row, as NAME MASTER
set spare_module {
    tie   TIELOx1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0  NOR2x1_ASAP7_75t_L
    nor1  NOR2x1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    aoi   AOI22x1_ASAP7_75t_L
    oai   OAI22x1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}

# Points on the rows, every step along each row segment and on every few row levels, that stand
# for the placeable area. Rows cut around macros give several segments on one level.
proc row_samples {step row_stride} {
    set block [ord::get_db_block]
    set levels {}
    foreach row [$block getRows] { dict lappend levels [[$row getBBox] yMin] $row }
    set samples {}
    set index 0
    foreach level [lsort -integer [dict keys $levels]] {
        if {[incr index] % $row_stride} continue
        foreach row [dict get $levels $level] {
            set box [$row getBBox]
            set y [ord::dbu_to_microns [$box yCenter]]
            for {set x [expr {[ord::dbu_to_microns [$box xMin]] + $step / 2}]} {$x < [ord::dbu_to_microns [$box xMax]]} \
                    {set x [expr {$x + $step}]} {
                lappend samples [list $x $y]
            }
        }
    }
    return $samples
}

proc nearest_sample {samples x y} {
    set best ""
    set best_distance Inf
    foreach sample $samples {
        set distance [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
        if {$distance < $best_distance} { set best $sample; set best_distance $distance }
    }
    return [list $best $best_distance]
}

# Choose module places: a square grid of the given pitch over the core, each point moved to the
# nearest row within reach, a module more wherever a stretch of row is still out of reach, and
# then every module dropped that the others make redundant
proc spare_places {pitch reach} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set samples [row_samples 2.0 8]
    set places {}
    for {set y [expr {[ord::dbu_to_microns [$core yMin]] + $pitch / 2}]} {$y < [ord::dbu_to_microns [$core yMax]]} \
            {set y [expr {$y + $pitch}]} {
        for {set x [expr {[ord::dbu_to_microns [$core xMin]] + $pitch / 2}]} {$x < [ord::dbu_to_microns [$core xMax]]} \
                {set x [expr {$x + $pitch}]} {
            lassign [nearest_sample $samples $x $y] sample distance
            if {$sample eq "" || $distance > $reach} continue
            if {[llength $places] && [lindex [nearest_sample $places {*}$sample] 1] < $pitch / 2} continue
            lappend places $sample
        }
    }
    set grid [llength $places]
    set added 0
    while {1} {
        set worst ""
        set worst_distance 0
        foreach sample $samples {
            set distance [lindex [nearest_sample $places {*}$sample] 1]
            if {$distance > $worst_distance} { set worst $sample; set worst_distance $distance }
        }
        if {$worst_distance <= $reach} break
        lappend places $worst
        incr added
    }
    set dropped 0
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
        set others [lreplace $places $index $index]
        set covered 1
        foreach sample $samples {
            if {[lindex [nearest_sample $others {*}$sample] 1] > $reach} { set covered 0; break }
        }
        if {$covered} { set places $others; incr dropped }
    }
    puts [format "spares: %d grid points on a %.1f um pitch, %d added and %d dropped to reach every row within %.1f um" \
        $grid $pitch $added $dropped $reach]
    return $places
}

# Lay one module's cells along the row at a place, clear of the cells already there, and fix them
proc place_spare_module {index x y} {
    global spare_module
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row ""
    set row_distance Inf
    set x_dbu [ord::microns_to_dbu $x]
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[ord::microns_to_dbu $y] < [$box yMin] || [ord::microns_to_dbu $y] >= [$box yMax]} continue
        set distance [expr {max(0, [$box xMin] - $x_dbu, $x_dbu - [$box xMax])}]
        if {$distance < $row_distance} { set row $candidate; set row_distance $distance }
    }
    if {$row eq ""} { error "spares: no row at $x $y" }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]

    # Cells already fixed in the row, as x intervals
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        lappend taken [list [$cell xMin] [$cell xMax]]
    }

    # Width of the module, and a start that keeps it inside the row
    set width 0
    foreach {name master} $spare_module { incr width [[$db findMaster $master] getWidth] }
    set start [expr {[$box xMin] + (([ord::microns_to_dbu $x] - $width / 2 - [$box xMin]) / $site) * $site}]
    set start [expr {max([$box xMin], min($start, [$box xMax] - 2 * $width))}]

    set cursor $start
    set orient [$row getOrient]
    set cells {}
    foreach {name master} $spare_module {
        set cell_master [$db findMaster $master]
        set cell_width [$cell_master getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach interval $taken {
                lassign $interval low high
                if {$cursor < $high && $cursor + $cell_width > $low} {
                    set cursor [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        if {$cursor + $cell_width > [$box xMax]} { error "spares: module $index does not fit its row at $x $y" }
        set inst [odb::dbInst_create $block $cell_master "spare_${index}_$name"]
        $inst setOrient $orient
        $inst setLocation $cursor [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $cursor [expr {$cursor + $cell_width}]]
        dict set cells $name $inst
        set cursor [expr {$cursor + $cell_width}]
    }
    return $cells
}

# Tie every input low, open every output, and give the flop the clock and the scan enable. Its
# scan input and output join a chain when the chains are stitched. The tie net and the gates are
# kept from repair, which would otherwise give each input a tie cell of its own away from the
# module. The flop stays free, since the tree builder must reach its clock pin.
proc connect_spare_module {index cells clock} {
    set block [ord::get_db_block]
    set low [odb::dbNet_create $block "spare_${index}_low"]
    [[dict get $cells tie] findITerm L] connect $low
    dict for {name inst} $cells {
        if {$name eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [[$block findBTerm $clock] getNet] }
                SE { $iterm connect [[$block findBTerm scan_en] getNet] }
                SI { }
                default { $iterm connect $low }
            }
        }
    }
    $low setDoNotTouch 1
    dict for {name inst} $cells {
        if {$name ne "flop"} { $inst setDoNotTouch 1 }
    }
}

proc place_spare_cells {pitch reach clock} {
    set index 0
    foreach place [spare_places $pitch $reach] {
        connect_spare_module $index [place_spare_module $index {*}$place] $clock
        incr index
    }
    puts "spares: $index modules placed and fixed"
}

# Take the spare flops off the clock net before the tree is built, so that spares in rows far
# from the logic do not stretch the tree that the logic's registers are balanced on
proc detach_spare_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        [$inst findITerm CLK] disconnect
        lappend detached $inst
    }
    return $detached
}

# Whether a clock buffer's input comes from the clock port through buffers alone, with no clock
# gate on the way
proc ungated {buffer} {
    set seen 0
    while {[incr seen] < 64} {
        set net [[$buffer findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
        if {[llength $drivers] != 1} { return 0 }
        set buffer [lindex $drivers 0]
        if {![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
    }
    return 0
}

# Clock each spare flop from the nearest leaf of the built tree, a net whose driver is a clock
# buffer and which clocks registers. A buffer of its own beside the leaf's driver, on the same
# input, drives the spare's wire, so that a spare far from any register does not load the leaf
# and delay the registers on it, and further buffers repeat the clock every spare_clock_reach
# along the way to a spare far from its leaf. Leaves behind a clock gate are passed over, since a spare flop
# there would hold its value while the gate is shut and would not load its tie-off every cycle.
proc attach_spare_clocks {flops} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {![ungated $driver]} continue
        set box [$driver getBBox]
        lappend leaves [list $driver [$box xCenter] [$box yCenter]]
    }
    set master [[ord::get_db] findMaster $::spare_clock_buffer]
    foreach flop $flops {
        set box [$flop getBBox]
        set best ""
        set best_distance Inf
        foreach leaf $leaves {
            set distance [expr {abs([lindex $leaf 1] - [$box xCenter]) + abs([lindex $leaf 2] - [$box yCenter])}]
            if {$distance < $best_distance} { set best [lindex $leaf 0]; set best_distance $distance }
        }
        # Repeat the clock along the way to a spare far from its leaf, to keep its clock slew
        set leaf_box [$best getBBox]
        set steps [expr {max(1, int(ceil(double($best_distance) / [ord::microns_to_dbu $::spare_clock_reach])))}]
        set net [[$best findITerm A] getNet]
        for {set step 0} {$step < $steps} {incr step} {
            set name "clkbuf_[$flop getName]_$step"
            set buffer [odb::dbInst_create $block $master $name]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "clknet_[$flop getName]_$step"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            set x [expr {[$leaf_box xMin] + ([$box xMin] - [$leaf_box xMin]) * $step / $steps}]
            set y [expr {[$leaf_box yMin] + ([$box yMin] - [$leaf_box yMin]) * $step / $steps}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        [$flop findITerm CLK] connect $net
    }
    puts "spares: [llength $flops] spare flops clocked beside the nearest clock leaves"
}
