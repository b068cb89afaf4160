# Top timing views for chip integration

source flow/bpu/settings.tcl
set_thread_count 2
set work $::env(HANDOFF_WORK)
set view $::env(VIEW)
set corner [dict get {ss SS tt TT ff FF} $view]

# Load one corner only. With several corners in one session the fast view
# takes the slow clock-to-output delays.
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $build/8_final.odb
source $platform/setRC.tcl
read_spef $work/bpu.spef

# Copy the functional constraints without set_driving_cell, which would put
# the clock port's driver into every arc, and without the derates, which the
# chip applies to the arcs itself
set source [open $func_sdc]
set copy [open $work/bpu_views_$view.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} continue
    puts $copy $line
}
close $source
close $copy
set func_sdc $work/bpu_views_$view.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name bpu_$view -cell_name $design $work/bpu_$view.lib
puts "timing model: wrote $work/bpu_$view.lib"
