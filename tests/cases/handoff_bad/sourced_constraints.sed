# Source the sign-off's port budget script again and drop both delays of up_credit
/^set_units /a\
source /opt/signoff/sdc.tcl
/^set_output_delay .*\[get_ports up_credit\]$/d
