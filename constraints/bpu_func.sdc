# Top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock: 1176 ps (850 MHz), or the period that a faster grade's constraints set before they
# read this file (constraints/bpu_func_900.sdc)
if {![info exists core_period_ps]} { set core_period_ps 1176 }
create_clock -name clk -period $core_period_ps [get_ports clk]

# AXI clock, generated on the output of the divider's clock gate. The gate passes every second
# core pulse, so the AXI clock rises on core edges 1, 3, 5 and its high phase is one core phase.
set divider_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match *u_clock_divider* [get_full_name $cell]]} { lappend divider_gate $cell }
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in this mode and is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads outside the predictor
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Fetch request and prediction, west edge
set_input_delay {*}$core -max 530 [get_ports {fetch_valid fetch_addr*}]
set_input_delay {*}$core -min 20 [get_ports {fetch_valid fetch_addr*}]
set_output_delay {*}$core -max 590 [get_ports {fetch_ready pred_valid pred_taken* pred_meta*}]
set_output_delay {*}$core -min 0 [get_ports {fetch_ready pred_valid pred_taken* pred_meta*}]

# Update, west edge
set_input_delay {*}$core -max 650 [get_ports {upd_valid upd_data*}]
set_input_delay {*}$core -min 20 [get_ports {upd_valid upd_data*}]
set_output_delay {*}$core -max 650 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# Core reset, west edge
set_input_delay {*}$core -max 530 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports rst_n]

# AXI4-Lite, south edge
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                           axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
                            axi_rresp*}]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 20 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI phase, south edge, launched on the core clock
set_output_delay {*}$core -max 940 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# Sensor alarm, south edge
set_output_delay {*}$core -max 410 [get_ports sensor_alarm]
set_output_delay {*}$core -min 0 [get_ports sensor_alarm]

# Scan, south edge
set_input_delay {*}$core -max 530 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 590 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
