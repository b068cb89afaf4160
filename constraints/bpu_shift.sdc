# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI clock, generated on the output of the divider's clock gate. Its test enable holds the
# gate open in this mode, so the AXI clock follows every shift edge.
set divider_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match *u_clock_divider* [get_full_name $cell]]} { lappend divider_gate $cell }
}
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every flop shifts and every clock gate is held open by its test enable in this mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads outside the predictor
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets, the same on every port
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 20 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
