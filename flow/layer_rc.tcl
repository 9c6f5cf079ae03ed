# Rampion-CTX final report setup

# Give M8 and M9 their resistance
# The platform leaves both mesh layers without resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Name each port's net after its port
source [file join [file dirname [info script]] port_nets.tcl]
