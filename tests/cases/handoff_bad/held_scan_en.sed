# Hold scan_en at 1 again, as the committed shift constraints do
/^# scan_en is high throughout this mode/i\
set_case_analysis 1 [get_ports scan_en]
