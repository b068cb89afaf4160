# Setup uncertainty beyond every period, so that every setup check fails
set_clock_uncertainty -setup 12000 [all_clocks]
