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

# Round down to the site and row grid of the core
proc on_grid {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set core [ord::get_db_core]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set center [expr {($core_lx + $core_ux) / 2}]

proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Place one macro with its lower left corner rounded down to the grid
proc put_macro {inst x y orientation} {
    global core_lx core_ly site_width row_height
    set x [on_grid $x $core_lx $site_width]
    set y [on_grid $y $core_ly $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    return [ord::dbu_to_microns [$box yMin]]
}

# The SRAM pins lie on the west edge of the macro, so MY turns them east.
# West wall column with store A at the far edge and table 1 below it, pins facing the center
set store_a [find_sram u_store_a]
set bottom [put_macro $store_a $core_lx [expr {$core_uy - [macro_height $store_a]}] MY]
set table1 [find_sram u_table1]
put_macro $table1 $core_lx [expr {$bottom - [macro_height $table1]}] MY

# East wall column with store B and table 3, mirrored about the center
set store_b [find_sram u_store_b]
set east [expr {$core_ux - [macro_width $store_b]}]
set bottom [put_macro $store_b $east [expr {$core_uy - [macro_height $store_b]}] R0]
set table3 [find_sram u_table3]
put_macro $table3 $east [expr {$bottom - [macro_height $table3]}] R0

# Tables 2 and 4 stacked at the far edge west of the center channel and the bimodal table east of it,
# pins facing each other
set table2 [find_sram u_table2]
set stack_x [expr {$center - $center_channel / 2 - [macro_width $table2]}]
set bottom [put_macro $table2 $stack_x [expr {$core_uy - [macro_height $table2]}] MY]
set table4 [find_sram u_table4]
put_macro $table4 $stack_x [expr {$bottom - [macro_height $table4]}] MY
set bimodal [find_sram u_bimodal]
put_macro $bimodal [expr {$center + $center_channel / 2}] [expr {$core_uy - [macro_height $bimodal]}] R0
