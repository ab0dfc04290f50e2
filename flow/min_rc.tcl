# Minimum RC for the fast corner
# The platform's layer values with the capacitance 0.88 times as large, as sign-off extracts its fast corner.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.48826E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.60892E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.46480E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 7.54539E-05
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.52303E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.27435E-04
