# The first AND2 of the netlist becomes an OR2 with the same pins
0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /
