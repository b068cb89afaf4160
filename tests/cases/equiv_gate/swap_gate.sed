# Swap the first AND2 of the netlist for an OR2 on the same pins
0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /
