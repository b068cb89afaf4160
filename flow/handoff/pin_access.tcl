# Pin access in written abstracts

proc to_dbu {values} {
    set result {}
    foreach value $values { lappend result [expr {round($value * $::dbu)}] }
    return $result
}

proc from_dbu {value} {
    string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc clip_rect {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]
}

proc grow_rect {rect distance} {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

# Cut a rectangle out of another
proc cut_rect {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    return $pieces
}

proc cut_all {rects cuts} {
    foreach cut $cuts {
        set kept {}
        foreach rect $rects { lappend kept {*}[cut_rect $rect $cut] }
        set rects $kept
    }
    return $rects
}

# Buckets of 5 um, so that a search looks at nearby rectangles only
set bucket_size 5000

proc buckets_of {rect} {
    lassign $rect x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $::bucket_size}]} {$i <= $x1 / $::bucket_size} {incr i} {
        for {set j [expr {$y0 / $::bucket_size}]} {$j <= $y1 / $::bucket_size} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc index_rects {rects} {
    set index [dict create]
    set number 0
    foreach rect $rects {
        foreach key [buckets_of $rect] { dict lappend index $key $number }
        incr number
    }
    return $index
}

proc search_index {index rect} {
    set found {}
    foreach key [buckets_of $rect] {
        if {[dict exists $index $key]} { lappend found {*}[dict get $index $key] }
    }
    lsort -integer -unique $found
}

# Read a written abstract: its lines, the pin shapes and the obstructions, in database units
proc read_abstract {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set obs_start [lsearch -exact $lines "  OBS"]
    if {$obs_start < 0} { error "abstract: $path has no obstructions" }
    set obs_end [lsearch -exact -start $obs_start $lines "  END"]
    if {$obs_end < 0} { error "abstract: the obstructions of $path do not end" }

    set pins [dict create]
    set pin ""
    set layer ""
    foreach line [lrange $lines 0 $obs_start] {
        if {[regexp {^\s+PIN (\S+)\s*$} $line -> pin]} continue
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            if {$pin eq ""} { error "abstract: a shape outside every pin in $path: '$line'" }
            dict lappend pins $pin [list $layer [to_dbu [list $x0 $y0 $x1 $y1]]]
        }
    }

    set layers {}
    set obstructions [dict create]
    set raw [dict create]
    foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            lappend layers $layer
            dict set obstructions $layer {}
            dict set raw $layer [list $line]
            continue
        }
        dict lappend raw $layer $line
        if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            error "abstract: cannot read the obstruction line '$line' of $path"
        }
        dict lappend obstructions $layer [to_dbu [list $x0 $y0 $x1 $y1]]
    }
    dict create lines $lines obs_start $obs_start obs_end $obs_end pins $pins layers $layers obstructions $obstructions \
        raw $raw
}

# Write the abstract back under a header line. Layers whose obstructions did not change keep
# their lines as read.
proc write_abstract {abstract obstructions header path} {
    set lines [dict get $abstract lines]
    set text [list $header]
    lappend text {*}[lrange $lines 0 [dict get $abstract obs_start]]
    foreach layer [dict get $abstract layers] {
        if {[dict get $obstructions $layer] eq [dict get $abstract obstructions $layer]} {
            lappend text {*}[dict get $abstract raw $layer]
            continue
        }
        lappend text "    LAYER $layer ;"
        foreach rect [dict get $obstructions $layer] {
            lassign $rect x0 y0 x1 y1
            lappend text "     RECT  [from_dbu $x0] [from_dbu $y0] [from_dbu $x1] [from_dbu $y1] ;"
        }
    }
    lappend text {*}[lrange $lines [dict get $abstract obs_end] end]
    set file [open $path w]
    puts -nonewline $file [join $text \n]
    close $file
}

# The window of a pin on each layer that must reach it: the pin grown by the widest spacing that
# the layer's rules ask for, so that no obstruction left outside can be too near whatever its width
proc pin_windows {abstract block pin_filter offsets} {
    set tech [ord::get_db_tech]
    set windows [dict create]
    dict for {name shapes} [dict get $abstract pins] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "abstract: pin $name is not a port of [$block getName]" }
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {$pin_filter eq "signal" && $supply} continue
        set net [$bterm getNet]
        foreach shape $shapes {
            lassign $shape layer_name rect
            set level [[$tech findLayer $layer_name] getRoutingLevel]
            foreach offset $offsets {
                set layer [$tech findRoutingLayer [expr {$level + $offset}]]
                if {$layer eq "NULL"} continue
                set reach [$layer getSpacing 1000000000 1000000000]
                dict lappend windows [$layer getName] [list $net [grow_rect $rect $reach] $name]
            }
        }
    }
    return $windows
}

# Layers on which a master has shapes of its own
proc master_layers {master} {
    set layers {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
            }
        }
    }
    lsort -unique $layers
}

# Add the boxes of a via at its place, one for each metal layer it has
proc via_boxes {via x y net layers found_name} {
    upvar $found_name found
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {$name ni $layers} continue
        lappend found [list $net $name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
}

# The metal of every net on the layers of the windows, as {net layer rect}. An instance with
# shapes of its own on those layers next to a pin stops the script, since it does not place
# them back.
proc metal_near {block windows} {
    set layers [dict keys $windows]
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    via_boxes $via $x $y $net $layers found
                } elseif {[[$shape getTechLayer] getName] in $layers} {
                    lappend found [list $net [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    via_boxes $via $x $y $net $layers found
                } elseif {[[$box getTechLayer] getName] in $layers} {
                    lappend found [list $net [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $masters [$master getName]]} { dict set masters [$master getName] [master_layers $master] }
        set box [$inst getBBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach layer [dict get $masters [$master getName]] {
            if {![dict exists $windows $layer]} continue
            foreach window [dict get $windows $layer] {
                if {[overlaps $bounds [lindex $window 1]]} {
                    error "abstract: [$inst getName] has shapes on $layer beside pin [lindex $window 2]"
                }
            }
        }
    }
    return $found
}

# Open each window in the obstructions and put back the metal of other nets inside it. Metal of
# the pin's own net inside its window is left out, since a wire of that net may touch it.
proc open_windows {obstructions windows metal} {
    dict for {layer layer_windows} $windows {
        if {![dict exists $obstructions $layer]} continue
        set cuts [lmap window $layer_windows { lindex $window 1 }]
        set index [index_rects $cuts]

        set rects {}
        foreach rect [dict get $obstructions $layer] {
            set near [lmap number [search_index $index $rect] { lindex $cuts $number }]
            lappend rects {*}[cut_all [list $rect] $near]
        }

        set own [dict create]
        foreach window $layer_windows { dict lappend own [lindex $window 0] [lindex $window 1] }
        set kept [dict create]
        foreach item $metal {
            lassign $item net metal_layer rect
            if {$metal_layer ne $layer} continue
            foreach number [search_index $index $rect] {
                lassign [lindex $layer_windows $number] window_net cut
                if {$net eq $window_net || ![overlaps $rect $cut]} continue
                set pieces [list [clip_rect $rect $cut]]
                if {[dict exists $own $net]} { set pieces [cut_all $pieces [dict get $own $net]] }
                foreach piece $pieces { dict set kept $piece 1 }
            }
        }
        lappend rects {*}[dict keys $kept]
        dict set obstructions $layer $rects
        puts "abstract: $layer opened around [llength $layer_windows] pin shapes, [dict size $kept] shapes of other nets kept"
    }
    return $obstructions
}
