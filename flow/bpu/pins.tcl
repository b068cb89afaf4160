# Top pin edges

# Keep each port group on its edge
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# Stop on a port that no group or fixed pin covers
set unassigned {}
foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name eq $clock_port || $name in $beside_clock} continue
    set matched 0
    foreach pattern [concat $west_ports $south_ports] {
        if {[string match $pattern $name]} {
            set matched 1
            break
        }
    }
    if {!$matched} { lappend unassigned $name }
}
if {[llength $unassigned] > 0} { error "pins: ports without an edge: $unassigned" }
