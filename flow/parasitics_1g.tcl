# Layer RC of the updated kit for the 1.0 GHz grade, from the copy that make
# kit writes. The rest is as in flow/parasitics.tcl.
source $::env(SVU_KIT)/setRC.tcl

# Clock wires are routed on M5 and above, so they are estimated with M5.
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
