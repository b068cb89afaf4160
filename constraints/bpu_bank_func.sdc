# Bank partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock: 1176 ps (850 MHz), or the period that a faster grade's constraints set before they
# read this file (constraints/bpu_bank_func_900.sdc)
if {![info exists core_period_ps]} { set core_period_ps 1176 }
create_clock -name clk -period $core_period_ps [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode and is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so the macros take twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads in the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The top takes 700 ps of each wire cycle and the bank the rest
set outside [at_mean_arrival clk]
set top_share 700

# Lookup and result
set_input_delay {*}$outside -max $top_share [get_ports {lk_valid lk_bim_index* lk_row* lk_tag*}]
set_input_delay {*}$outside -min 20 [get_ports {lk_valid lk_bim_index* lk_row* lk_tag*}]
set_output_delay {*}$outside -max $top_share [get_ports {rs_valid rs_taken* rs_meta*}]
set_output_delay {*}$outside -min 0 [get_ports {rs_valid rs_taken* rs_meta*}]

# Update queue
set_input_delay {*}$outside -max $top_share [get_ports {up_valid up_data*}]
set_input_delay {*}$outside -min 20 [get_ports {up_valid up_data*}]
set_output_delay {*}$outside -max $top_share [get_ports up_credit]
set_output_delay {*}$outside -min 0 [get_ports up_credit]

# Prefetch and fill
set_input_delay {*}$outside -max $top_share [get_ports pf_*]
set_input_delay {*}$outside -min 20 [get_ports pf_*]
set_output_delay {*}$outside -max $top_share [get_ports fill_done]
set_output_delay {*}$outside -min 0 [get_ports fill_done]

# Reset, initialization and starvation
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set_output_delay {*}$outside -max $top_share [get_ports {init_done stall_req}]
set_output_delay {*}$outside -min 0 [get_ports {init_done stall_req}]

# Scan chains
set_input_delay {*}$outside -max $top_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
