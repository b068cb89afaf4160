# Static drop at the sensor's pins

# The session runs in the GUI for its heat maps, where a failed command would leave it waiting, so
# every error ends it with exit 1.
if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set out $::env(OUT)
    set supply $::env(SUPPLY_V)
    set_thread_count 4

    # Read the views and the routed top
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef] {
        read_lef $platform/lef/$lef
    }
    read_lef $::env(BANK_LEF)
    read_lef views/droop_sensor.lef
    read_def $::env(DEF)

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]

    # Take sheet resistances from the platform's wire figures (kohm/um at the minimum width) and each
    # cut's resistance from its via figure. M8 and M9 have no figure there, so they take the last one.
    set rc [open $platform/setRC.tcl]
    set text [read $rc]
    close $rc
    set sheet 0.0
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {[$layer getType] eq "ROUTING"} {
            if {[regexp -line "^set_layer_rc -layer $name -resistance (\\S+)" $text -> kohm]} {
                set sheet [expr {$kohm * 1000.0 * [$layer getWidth] / $dbu}]
            }
            if {$sheet == 0.0} { error "drop: no wire figure for $name or any layer below it" }
            $layer setResistance $sheet
            puts [format "drop: %s %.3f ohm/sq" $name $sheet]
        } elseif {[regexp -line "^set_layer_rc -via $name -resistance (\\S+)" $text -> kohm]} {
            $layer setResistance [expr {$kohm * 1000.0}]
            puts [format "drop: %s %.1f ohm/cut" $name [expr {$kohm * 1000.0}]]
        }
    }

    # Supply of each rail
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0

    # Set every instance's power from the table of instance and watts, whose names carry no escapes
    set by_name [dict create]
    foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
    set table [open $::env(POWER)]
    set count 0
    set total 0.0
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name watts
        if {![dict exists $by_name $name]} { error "drop: no instance $name in the layout" }
        set inst [dict get $by_name $name]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        incr count
        set total [expr {$total + $watts}]
    }
    close $table
    puts [format "drop: power of %d instances, %.2f mW in all" $count [expr {$total * 1e3}]]

    # Solve each rail and dump its heat map of the pin layer and of the mesh above the local stack. The
    # solver writes instance nodes only, and the heat map is its one record of the nodes of a layer.
    foreach rail $::env(RAILS) {
        set start [clock seconds]
        analyze_power_grid -net $rail -vsrc $out/$rail.sources.csv -voltage_file $out/$rail.instances.csv
        puts "drop: $rail solved in [expr {[clock seconds] - $start}] s"
        foreach layer {M4 M8} {
            gui::set_heatmap IRDrop Net $rail
            gui::set_heatmap IRDrop Layer $layer
            gui::set_heatmap IRDrop GridX $::env(GRID_UM)
            gui::set_heatmap IRDrop GridY $::env(GRID_UM)
            gui::set_heatmap IRDrop rebuild
            gui::dump_heatmap IRDrop $out/$rail.$layer.heatmap.csv
            puts "drop: $rail heat map of $layer written"
        }
    }
    puts "drop: done"
} error]} {
    puts "drop: $error"
    exit 1
}
exit
