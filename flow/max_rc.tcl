# Maximum RC for the slow corner
# The platform's layer values with the capacitance 1.12 times as large, the spread that sign-off extracts for its
# slow corner, so that repair in the flow meets the slew and capacitance limits that sign-off measures.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.89416E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.04772E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.86428E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 9.60323E-05
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.93841E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.62189E-04
