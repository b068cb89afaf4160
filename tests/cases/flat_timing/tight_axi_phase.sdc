# Output budget of axi_phase raised from 940 to 1100 ps, beyond what its path leaves
set_output_delay {*}[at_mean_arrival clk] -max 1100 -add_delay [get_ports axi_phase]
