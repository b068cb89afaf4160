# ECO close-up picture

source flow/bpu/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $build/8_final.def
set block [ord::get_db_block]

# Frame the new cells and the register that their output loads
set boxes {}
foreach name {eco_stage_valid_inverter eco_pred_valid_gate} {
    lappend boxes [[$block findInst $name] getBBox]
}
foreach inst [$block getInsts] {
    if {[string match {u_response.pred_valid$*} [$inst getName]]} { lappend boxes [$inst getBBox] }
}
set margin [ord::microns_to_dbu 3]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]

# Highlight the new cells and the nets of the change
foreach name {eco_stage_valid_inverter eco_pred_valid_gate} {
    select -type Inst -name $name -highlight 0
}
foreach name {eco_stage_valid eco_pred_valid_next} {
    select -type Net -name $name -highlight 1
}
save_image -resolution 0.02 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -area [list [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
        [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max]] \
    $build/8_final_eco.png
exit
