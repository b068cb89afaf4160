# Move the late arrival of the sign-off's reference register of clk 10 ps later
$1 == "signoff" && $2 == "clk" { $4 = sprintf("%.3f", $4 + 10) }
{ print }
