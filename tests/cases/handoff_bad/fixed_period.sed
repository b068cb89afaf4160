# Write the 850 MHz core period as a figure, as the constraints that release 1.1 read did
/info exists core_period_ps/d
s/\$core_period_ps/1176/
