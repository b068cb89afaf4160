# ECO close-up picture

source flow/bpu/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $build/8_final.def
set block [ord::get_db_block]

# Frame the cells on the ECO's new nets in the south margin; the core reset comes down from the
# spine on a net of its own
set boxes {}
set margin_top [ord::microns_to_dbu 20]
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} continue
    select -type Net -name [$net getName] -highlight 1
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box yMax] < $margin_top} { lappend boxes $box }
    }
}
if {![llength $boxes]} { error "picture: no ECO net in $build/8_final.def" }
set margin [ord::microns_to_dbu 4]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y_min [expr {max(0, [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]

# Show the new nets over the cells, with the other wires hidden
save_image -resolution 0.04 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -area [list [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
        [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max]] \
    $build/8_final_eco.png
exit
