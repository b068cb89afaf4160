# Make the -max input delay of rst_n 30 ps smaller
/^set_input_delay .*-max .*\[get_ports rst_n\]$/ {
    for (field = 1; field < NF; field++) {
        if ($field == "-max") {
            $(field + 1) = sprintf("%.1f", $(field + 1) - 30)
            break
        }
    }
}
{ print }
