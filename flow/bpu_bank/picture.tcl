# Bank layout picture

source flow/bpu_bank/config.tcl
set stage $::env(PICTURE_STAGE)
foreach lef $lef_files { read_lef $lef }
read_def $build/$stage.def

# Show cells, macros, pins and the M6 blockages without the power grid and the taps
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $build/$stage.png
