# Hold slack by endpoint on estimated and extracted wires

set level $::env(LEVEL)
set what $::env(WHAT)
set out $::env(OUT)
set ::clock_tree_built 1
if {$level eq "bank"} {
    source flow/bpu_bank/config.tcl
    load_design $::env(DB) {SS FF}
    read_constraints
} else {
    source flow/bpu/settings.tcl
    load_design $::env(DB) $timing_corners
}
set_propagated_clock [all_clocks]
puts "hold gap: $level, $what, $::env(DB)"

# Set the wires
switch $what {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out.spef
        foreach scene [sta::scenes] { read_spef -corner [$scene name] $out.spef }
    }
    signoff {
        foreach scene [sta::scenes] { read_spef -corner [$scene name] $::env(SPEF_DIR)/[string toupper [$scene name]].spef }
    }
    default { error "hold gap: WHAT must be placement, global_routing, extracted or signoff, not $what" }
}

# Write each endpoint's worst hold slack below 100 ps at each corner
set stream [open $out.tsv w]
set count 0
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200000 \
                          -endpoint_path_count 1 -slack_max 100] {
        puts $stream [format "%s\t%s\t%.2f" [string toupper $corner] \
            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        incr count
    }
}
close $stream
puts "hold gap: $count endpoint slacks written to $out.tsv"
