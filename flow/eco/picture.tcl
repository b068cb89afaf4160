# ECO close-up picture

source flow/bpu/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $build/8_final.def
set block [ord::get_db_block]
set new_net [$block findNet eco_prediction_load]
if {$new_net eq "NULL"} { error "picture: no net eco_prediction_load in $build/8_final.def" }

# Frame the cells on the new net
set boxes {}
foreach iterm [$new_net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
}
set margin [ord::microns_to_dbu 3]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]

# Show the new inverter and its net over the cells, with the other wires hidden
select -type Inst -name eco_prediction_load_inverter -highlight 0
select -type Net -name eco_prediction_load -highlight 1
save_image -resolution 0.04 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -area [list [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
        [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max]] \
    $build/8_final_eco.png
exit
