# Hold buffers of a routed bank by what they feed

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/fakeram_256x64.lef \
        $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x128.lef] {
    read_lef $lef
}
read_def $::env(BANK_DEF)
set block [ord::get_db_block]

# Follow each chain of hold buffers to the pin it ends at
set port_registers {lookup_valid lookup_bimodal_index lookup_rows lookup_tags update_valid update_data
    prefetch_valid prefetch_group prefetch_hcount prefetch_new_slot prefetch_new_generation prefetch_old_valid
    prefetch_old_slot prefetch_old_generation reset_n}
array set counts {sram 0 ports 0 other 0}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set current $inst
    set sink ""
    for {set step 0} {$step < 64 && $sink eq ""} {incr step} {
        set next ""
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[string match hold* [$cell getName]]} {
                    set next $cell
                } elseif {[[$cell getMaster] isBlock]} {
                    set sink sram
                } elseif {[string trimright [lindex [split [$cell getName] {.[}] 0] \\] in $port_registers} {
                    set sink ports
                } else {
                    set sink other
                }
            }
        }
        if {$sink eq ""} {
            if {$next eq ""} { set sink other } else { set current $next }
        }
    }
    incr counts($sink)
}
puts [format "hold buffers %d: SRAM inputs %d, port registers %d, other registers %d" $total $counts(sram) \
    $counts(ports) $counts(other)]
