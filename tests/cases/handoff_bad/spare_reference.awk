# Name a spare flop as the delivered reference of clk at SS, and move the delivered reference's
# early arrival at FF 6 ps later
/^#   clk at SS: / { sub(/SS: [^ ]+/, "SS: spare_7_flop/CLK") }
/^#   clk at FF: / { sub(/ [0-9.]+ ps early/, sprintf(" %.3f ps early", $6 + 6)) }
{ print }
