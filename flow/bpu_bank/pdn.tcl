# Bank power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe positions on M6 repeat every period from the die's lower edge. The lower third of each
# period is left free for the core's fetch-to-decode bus, so both straps sit in the upper part.
set core_ly [ord::dbu_to_microns [[ord::get_db_core] yMin]]
set m6_used [expr {$m6_period - $m6_free_band}]
set m6_offset [expr {$m6_free_band + $m6_used / 4 - $m6_strap_width / 2 - $core_ly}]
while {$m6_offset < 0} { set m6_offset [expr {$m6_offset + $m6_period}] }
set m6_spacing [expr {$m6_used / 2 - $m6_strap_width}]

# Core grid with rails on M1 and M2, straps on M5 and M6 and pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] \
    -pitch $m5_strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_spacing -pitch $m6_period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5} -max_rows 1

pdngen

# Trim the M4 pads on the SRAM pins to 72 nm, inside the pin. pdngen sizes them to the pin's
# 96 nm, an even multiple of the minimum width that rule M4.W.3 forbids in a shape of its own, and
# the top's GDS holds the SRAMs as empty cells.
set block [ord::get_db_block]
set pin_pad [ord::microns_to_dbu 0.096]
set cut_height [ord::microns_to_dbu 0.024]
set pad_enclosure [ord::microns_to_dbu 0.024]
set trimmed 0
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4" || [$params getYCutSize] != $cut_height} continue
    if {$cut_height + 2 * [$params getYBottomEnclosure] != $pin_pad} continue
    $params setYBottomEnclosure $pad_enclosure
    $via setViaParams $params
    incr trimmed
}
if {$trimmed == 0} { error "pdn: found no via onto the SRAMs' M4 pins to trim" }

# Check every via's M4 pad against rule M4.W.3
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height % (2 * $cut_height) == 0 && $height <= 20 * $cut_height} {
            error [format "pdn: via %s has an M4 pad %.3f um tall, an even multiple of the minimum width" \
                [$via getName] [ord::dbu_to_microns $height]]
        }
    }
}
puts "pdn: trimmed the M4 pads of $trimmed vias onto the SRAMs' pins to 72 nm"

# Block the free third of the M6 tracks over the whole width, so that no signal routes there
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set die_uy [ord::dbu_to_microns [$die yMax]]
set free 0.0
for {set start 0.0} {$start < $die_uy} {set start [expr {$start + $m6_period}]} {
    set low $start
    set high [expr {min($start + $m6_free_band, $die_uy)}]
    if {$low >= $high} continue
    odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $low] [$die xMax] [ord::microns_to_dbu $high]
    set free [expr {$free + $high - $low}]
}

# Check the share of free M6 and that no strap lies in a free band
set share [expr {$free / $die_uy}]
puts [format "pdn: %.1f%% of the M6 tracks are free" [expr {100 * $share}]]
if {$share < 1.0 / 3} { error "pdn: less than a third of M6 is free" }
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set low [expr {fmod([ord::dbu_to_microns [$box yMin]], $m6_period)}]
            set high [expr {$low + [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
            if {$low < $m6_free_band - 1e-6 || $high > $m6_period + 1e-6} {
                error [format "pdn: %s strap at y %.3f reaches into a free M6 band" $net [ord::dbu_to_microns [$box yMin]]]
            }
        }
    }
}
