# Rampion-CTX global-route wire RC

# Fitted on run F: the extracted capacitance and resistance of each net (sign-off SS.spef) against the estimate's
# own length on each layer, on run E's global route. Resistance is the fit over all nets, capacitance the fit over
# signal nets above 20 fF, which carry the critical paths. Those nets then estimate 0.97 of their extracted
# capacitance, against 0.87 with the platform values. Units are kOhm/um and fF/um.

# Set signal layers
set_layer_rc -layer M2 -resistance 3.80e-02 -capacitance 0.201
set_layer_rc -layer M3 -resistance 3.42e-02 -capacitance 0.173
set_layer_rc -layer M4 -resistance 1.81e-02 -capacitance 0.184
set_layer_rc -layer M5 -resistance 1.64e-02 -capacitance 0.181
set_layer_rc -layer M6 -resistance 1.50e-02 -capacitance 0.209
set_layer_rc -layer M7 -resistance 1.32e-02 -capacitance 0.191

# M1 and the vias keep the platform's values. The estimate puts no wire on M1, and the platform's cut resistances
# are the ones that the sign-off extraction uses.
