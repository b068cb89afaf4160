# Top layout picture

source flow/bpu/settings.tcl
set stage $::env(PICTURE_STAGE)
foreach lef $lef_files { read_lef $lef }
read_def $build/$stage.def

# Show cells, macros and pins without the power grid and the taps
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $build/$stage.png

# Show the power grid around the sensor
set sensor [lindex [get_cells -filter "ref_name == $sensor_master" *] 0]
set box [[[ord::get_db_block] findInst [get_full_name $sensor]] getBBox]
set margin [ord::microns_to_dbu 30]
save_image -resolution 0.02 \
    -display_option {{Nets/Power} true} \
    -display_option {{Nets/Ground} true} \
    -area [list [ord::dbu_to_microns [expr {[$box xMin] - $margin}]] [ord::dbu_to_microns [expr {[$box yMin] - $margin}]] \
        [ord::dbu_to_microns [expr {[$box xMax] + $margin}]] [ord::dbu_to_microns [expr {[$box yMax] + $margin}]]] \
    $build/${stage}_sensor.png

# Keep a smaller copy of the finished layout for the guide
if {$stage eq "8_final"} {
    save_image -resolution 0.6 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Instances/Physical/*} false} \
        $build/${stage}_small.png
}
