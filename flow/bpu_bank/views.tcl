# Bank views for the top

source flow/bpu_bank/config.tcl
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

# Write the abstract without the M6 blockages, so that the free tracks stay open for the top
if {$view eq "lef"} {
    load_design $build/$stage.odb
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} { odb::dbObstruction_destroy $obstruction }
    }
    write_abstract_lef $views/$design.lef

    # Report the share of the die height where M6 is open in the abstract
    set file [open $views/$design.lef]
    set text [read $file]
    close $file
    set height [ord::dbu_to_microns [[$block getDieArea] dy]]
    set blocked {}
    set obs [string range $text [string first "OBS" $text] end]
    foreach {- layer body} [regexp -all -inline {LAYER (\w+) ;([^L]*)} $obs] {
        if {$layer ne "M6"} continue
        foreach {- low high} [regexp -all -inline {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $body] {
            lappend blocked [list $low $high]
        }
    }
    set open 0.0
    set last 0.0
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span low high
        if {$low > $last} { set open [expr {$open + $low - $last}] }
        set last [expr {max($last, $high)}]
    }
    set open [expr {$open + max(0, $height - $last)}]
    puts [format "views: M6 is open over %.1f%% of the height in the abstract" [expr {100 * $open / $height}]]
    if {$open < $height / 3} { error "views: the abstract leaves less than a third of M6 open" }
    exit
}

# Timing model of one corner, on the wires extracted at the final stage. The constraints are copied
# without set_driving_cell, which would put the clock port's driver into every arc, and without the
# derates, which the top applies to the bank's arcs itself.
set corner [dict get {ss SS tt TT ff FF} $view]
load_design $build/$stage.odb $corner
read_spef $build/$stage.spef
set source [open $func_sdc]
set copy [open $views/${design}_views.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} continue
    puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_constraints $views/${design}_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
