# Port slacks as the sign-off times them

set mode $::env(MODE)
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
set out $::env(PORTS_OUT)
set_thread_count 1

# Take the libraries and constraints that the run timed this mode and corner with from its own
# script. Paths in the run's folder or in the work tree it ran from are moved to the folder given
# and to this work tree, since either may have moved since.
set script $run/timing/$mode/$corner/sta.tcl
set file [open $script]
set text [read $file]
close $file
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
foreach name {here libs sdc vars root} {
    if {![regexp -line "^set ::so::$name .*\$" $text line]} { error "signoff ports: no $name in $script" }
    set settings($name) [$reader eval $line]
}
interp delete $reader
set origin [file dirname [file dirname [file dirname $settings(here)]]]
proc moved {path} {
    global origin run settings
    if {[string first $origin/ $path] == 0} { return $run/[string range $path [string length $origin/] end] }
    if {[string first $settings(root)/ $path] == 0} { return [string range $path [string length $settings(root)/] end] }
    return $path
}

# Load the run's layout and extraction
foreach lib $settings(libs) { read_liberty [moved $lib] }
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1

# Read the committed constraints as the run sources them, with its mode and corner settings
foreach {name value} $settings(vars) {
    set ::$name $value
    set ::env($name) $value
}
foreach sdc $settings(sdc) { source [moved $sdc] }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the helper's arrivals left each net's reduced model behind
read_spef $run/parasitics/$corner.spef

# Write the worst path of each port that is not a clock source, with where it ends
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set_cmd_units -time ps
set file [open $out w]
foreach side {max min} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {[get_full_name $port] in $clock_ports || $direction ni {input output}} continue
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst INF
        set end -
        foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "INF" || $slack < $worst} {
                set worst $slack
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        puts $file "$side [get_full_name $port] $direction $worst $end"
    }
}
close $file
puts "signoff ports: wrote $out"
