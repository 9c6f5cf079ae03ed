# Rampion-CTX post-route extraction, in a session of its own
# extract_parasitics rewrites every routed net's wire and drops the router's patches (on run M's routed database,
# 170,743 patch shapes before and none after), so the session that extracts never writes the database: the ECO reads
# this SPEF and writes its database from a session that did not extract.

set results $::env(RESULTS_DIR)
source $::env(FLOW_REPO)/flow/corners.tcl
read_db $results/5_3_fillcell.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform leaves M8 and M9 without resistance, so they get the values that the final report gives them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(FLOW_REPO)/flow/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/5_4_eco.spef
