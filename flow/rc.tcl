# Wire values for estimates and grid analysis

source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops grid analysis, so take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal $signal_layers -clock $clock_layers
