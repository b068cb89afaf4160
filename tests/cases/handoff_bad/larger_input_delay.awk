# Make the -max input delay of rst_n 10 ps larger
/^set_input_delay .*-max .*\[get_ports rst_n\]$/ {
    for (field = 1; field < NF; field++) {
        if ($field == "-max") {
            $(field + 1) = sprintf("%.1f", $(field + 1) + 10)
            break
        }
    }
}
{ print }
