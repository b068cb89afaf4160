# Clock arrivals of named flops

source flow/bpu/settings.tcl
source flow/bpu/report.tcl
set_thread_count 4

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "clock arrivals: FAILED no layout, give DB as a top .odb"
    exit 1
}
set db $::env(DB)
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/spare-lags"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$work/clock_arrivals.tsv"}]
set rule [expr {[info exists ::env(RULE)] ? $::env(RULE) : "run by hand"}]
file mkdir $work [file dirname $out]
puts "clock arrivals: $db"

# Remove an old table first, so that a failed run leaves none behind
file delete $out

# Load the layout at both corners
set ::clock_tree_built 1
load_design $db $timing_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $work/[file rootname [file tail $db]].spef
write_spef $spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
set corners [lmap scene [sta::scenes] { $scene name }]
puts "clock arrivals: parasitics extracted into $spef, corners $corners"

# Clock and mean of the early and late rise arrival at a pin, in ps, as the flow's clock report takes it
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return ""
}

# Names are compared without the escapes that odb keeps before brackets
proc plain {name} { string map {\\ {}} $name }

# Time every register clock pin, and sum the functional ones by clock. Macros and
# spare flops are left out of the means.
set registers {}
set sums {}
set counts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set iterm [$block findITerm $pin_name]
    set inst [$iterm getInst]
    set name [$inst getName]
    set entry [dict create inst $inst iterm $iterm]
    foreach corner $corners {
        set arrival [rise_arrival $pin $corner]
        if {$arrival eq ""} continue
        lassign $arrival clock value
        dict set entry clock $clock
        dict set entry $corner $value
        if {[[$inst getMaster] isBlock] || [string match spare_*_flop $name]} continue
        dict set sums $clock $corner [expr {[dict exists $sums $clock $corner] ? [dict get $sums $clock $corner] + $value : $value}]
        if {$corner eq [lindex $corners 0]} { dict incr counts $clock }
    }
    dict set registers [plain $name] $entry
}
set means {}
dict for {clock count} $counts {
    foreach corner $corners {
        dict set means $clock $corner [expr {[dict get $sums $clock $corner] / $count}]
    }
    puts [format "clock arrivals: %-8s %5d functional registers, mean %s" $clock $count \
        [join [lmap corner $corners { format "%.1f ps at %s" [dict get $means $clock $corner] $corner }] ", "]]
}

# Take the named flops, or every spare flop
if {[info exists ::env(FLOPS)] && [string trim $::env(FLOPS)] ne ""} {
    set flops [regexp -all -inline {\S+} $::env(FLOPS)]
} else {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> index]} { lappend flops [list $index [$inst getName]] }
    }
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
}
puts "clock arrivals: [llength $flops] flops"

# Whether an instance only passes its input on, as the chains' buffers and hold cells do
proc repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Flop or port that drives a scan input, looking through repeaters
proc scan_predecessor {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "-" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "-" }
        set inst [$driver getInst]
        if {![repeater $inst]} { return [$inst getName] }
        set iterm [$inst findITerm A]
    }
}

# Scan inputs, macro pins and ports that an output reaches, looking through repeaters
proc scan_successors {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set inst [$other getInst]
        set pin [[$other getMTerm] getName]
        if {[repeater $inst]} {
            set found [concat $found [scan_successors [$inst findITerm Y]]]
        } elseif {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} { lappend found [$inst getName]/$pin }
        } elseif {$pin eq "SI"} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Measure each flop, and stop on any that is missing or untimed
set rows {}
set failures {}
foreach flop $flops {
    if {![dict exists $registers [plain $flop]]} {
        lappend failures "$flop is not a register of $db"
        continue
    }
    set entry [dict get $registers [plain $flop]]
    set inst [dict get $entry inst]
    set missing {}
    foreach corner $corners { if {![dict exists $entry $corner]} { lappend missing $corner } }
    if {[llength $missing]} {
        lappend failures "$flop has no clock arrival at [join $missing { and }]"
        continue
    }
    set clock [dict get $entry clock]
    if {![dict exists $means $clock]} {
        lappend failures "$flop is on $clock, which clocks no functional register"
        continue
    }
    set row [list $flop [expr {[regexp {^spare_(\d+)_flop$} [$inst getName] -> index] ? $index : "-"}]]
    lassign [$inst getLocation] x y
    lappend row [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] $clock \
        [[[dict get $entry iterm] getNet] getName]
    foreach corner $corners { lappend row [format %.1f [dict get $entry $corner]] }
    foreach corner $corners {
        lappend row [format %.1f [expr {[dict get $entry $corner] - [dict get $means $clock $corner]}]]
    }
    set scan_in [$inst findITerm SI]
    set scan_out [$inst findITerm QN]
    lappend row [expr {$scan_in eq "NULL" ? "-" : [scan_predecessor $scan_in]}]
    set successors [expr {$scan_out eq "NULL" ? {} : [scan_successors $scan_out]}]
    lappend row [expr {[llength $successors] ? [join $successors ,] : "-"}]
    lappend rows $row
    if {[llength $rows] % 10 == 0} { puts "clock arrivals: [llength $rows] of [llength $flops] flops measured" }
}
foreach failure $failures { puts "clock arrivals: FAILED $failure" }
if {[llength $failures]} {
    puts "clock arrivals: [llength $failures] of [llength $flops] flops failed, no table written"
    exit 1
}

# Write the table, with the script, rule and layout on its first line
set lower [lmap corner $corners { string tolower $corner }]
set stream [open $out w]
puts $stream "# written by scripts/clock_arrivals.tcl ($rule) from $db"
puts $stream "# ps from the clk pin, each arrival the midpoint of early and late rise arrival on extracted wires, each lag the arrival less the mean of its clock below"
foreach clock [dict keys $means] {
    puts $stream [format "# %s: %d functional registers, mean arrival %s" $clock [dict get $counts $clock] \
        [join [lmap corner $corners { format "%.1f ps at %s" [dict get $means $clock $corner] $corner }] ", "]]
}
puts $stream [join [concat flop module x_um y_um clock clock_net [lmap corner $lower { format arrival_%s_ps $corner }] \
    [lmap corner $lower { format lag_%s_ps $corner }] scan_predecessor scan_successors] \t]
foreach row $rows { puts $stream [join $row \t] }
close $stream

# Show the largest lag at each corner
foreach corner $corners column [lmap corner $corners { expr {6 + [llength $corners] + [lsearch $corners $corner]} }] {
    set worst [lindex [lsort -real -decreasing -index $column $rows] 0]
    puts [format "clock arrivals: largest lag at %s %s ps, %s" $corner [lindex $worst $column] [lindex $worst 0]]
}
puts "clock arrivals: [llength $rows] flops written to $out"
