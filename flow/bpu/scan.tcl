# Top scan stitching

# Stitch the top's scan flops ahead of the bank chains after a first placement. Chain n
# runs from scan_in[n] through a share of the top's flops into scan_in[n % 2] of bank n / 2,
# whose scan_out[n % 2] is already wired to scan_out[n]. The shares are cut by x, and each
# bank column takes the four shares above it, so no chain crosses the die.
proc stitch_top_chains {banks bank_chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set flops [lsort -real -index 1 $flops]

    # Order the chains by the x of their banks
    set chains {}
    foreach bank $banks {
        set number [bank_number $bank]
        set box [$bank getBBox]
        for {set local 0} {$local < $bank_chains} {incr local} {
            lappend chains [list [expr {$number * $bank_chains + $local}] $bank $local [$box xMin]]
        }
    }
    set chains [lsort -integer -index 3 $chains]
    set size [expr {int(ceil([llength $flops] / double([llength $chains])))}]

    set index 0
    foreach chain $chains {
        lassign $chain number bank local
        set order [chain_order [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
        incr index

        # Move the bank's scan input from the port to the last flop
        set input [$block findBTerm "scan_in\[$number\]"]
        if {$input eq "NULL"} { error "scan: port scan_in\[$number\] is missing" }
        set bank_input [$bank findITerm "scan_in\[$local\]"]
        if {[$bank_input getNet] ne [$input getNet]} {
            error "scan: [$bank getName]/scan_in\[$local\] is not on scan_in\[$number\]"
        }
        $bank_input disconnect

        # Input port to the first flop
        [[lindex $order 0] findITerm SI] connect [$input getNet]

        # Each flop to the next, and the last to the bank
        set targets [concat [lrange $order 1 end] [list $bank]]
        foreach from $order to $targets {
            set output [$from findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_top_chain${number}_[$from getId]"]
                $output connect $net
            }
            if {$to eq $bank} {
                $bank_input connect $net
            } else {
                [$to findITerm SI] connect $net
            }
        }
        puts "scan: chain $number has [llength $order] top flops ahead of [$bank getName] chain $local"
    }
}
