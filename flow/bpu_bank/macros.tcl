# Bank macro placement

# Find each SRAM by the wrapper instance in its hierarchical name
proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [lsearch -exact [split $name ./] $wrapper] >= 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros: [llength $found] SRAM instances under $wrapper" }
    return [lindex $found 0]
}

# Round to the site and row grid of the core, down or up
proc on_grid {value origin step {direction down}} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    expr {$origin + $steps * $step}
}

set core [ord::get_db_core]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set center [expr {($core_lx + $core_ux) / 2}]

proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Place one macro with its lower left corner on the grid, rounded down or up in y, and return its box
proc put_macro {inst x y orientation {direction down}} {
    global core_lx core_ly site_width row_height
    set x [on_grid $x $core_lx $site_width]
    set y [on_grid $y $core_ly $row_height $direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
        [[$inst getBBox] yMax]] { ord::dbu_to_microns $value }]
    puts [format "macros: %-40s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] {*}$box]
    return $box
}

# The SRAM pins lie on the west edge of the macro, so MY turns them east.
# West wall column with table 1 a halo above the pin edge and store A over it, pins facing the center
set table1 [find_sram u_table1]
put_macro $table1 $core_lx [expr {$core_ly + $macro_halo}] MY up
set store_a [find_sram u_store_a]
set box [put_macro $store_a $core_lx [expr {$core_ly + $macro_halo + [macro_height $table1] + $stack_gap}] MY up]
if {[lindex $box 3] > $core_uy + 1e-6} { error "macros: the wall column does not fit the core height" }

# East wall column with table 3 and store B, mirrored about the center
set table3 [find_sram u_table3]
set east [expr {$core_ux - [macro_width $table3]}]
put_macro $table3 $east [expr {$core_ly + $macro_halo}] R0 up
set store_b [find_sram u_store_b]
put_macro $store_b $east [expr {$core_ly + $macro_halo + [macro_height $table3] + $stack_gap}] R0 up

# Tables 2 and 4 stacked at the far edge west of the center channel and the bimodal table east of it,
# pins facing each other. Stacked macros stand a row apart, since their pins at the shared edge
# break M4 spacing when they abut.
set table2 [find_sram u_table2]
set stack_x [expr {$center - $center_channel / 2 - [macro_width $table2]}]
set box [put_macro $table2 $stack_x [expr {$core_uy - [macro_height $table2]}] MY]
set table4 [find_sram u_table4]
put_macro $table4 $stack_x [expr {[lindex $box 1] - $stack_gap - [macro_height $table4]}] MY
set bimodal [find_sram u_bimodal]
put_macro $bimodal [expr {$center + $center_channel / 2}] [expr {$core_uy - [macro_height $bimodal]}] R0
