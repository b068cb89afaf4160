# Ask 10 ps more setup of lk_row[17] in the bank's Liberty
/pin\("lk_row\[17\]"\)/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
setup && /values\(/ { later = 1 }
later {
    line = $0
    result = ""
    while (match(line, /-?[0-9]+\.?[0-9]*/)) {
        result = result substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 10)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = result line
    if (/\);/) { later = 0 }
}
setup && /^ *}$/ && !later { closed++ }
closed == 2 { pin = 0; setup = 0; closed = 0 }
{ print }
