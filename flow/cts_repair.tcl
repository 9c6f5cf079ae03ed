# Rampion-CTX timing repair after the clock tree
# A stage of its own, so that the built tree (4_1_cts.odb) is kept and repair can restart from it.

set results $::env(RESULTS_DIR)

# Read both corners
source $::env(FLOW_REPO)/flow/corners.tcl
read_db $results/4_1_cts.odb
# Cells keep the detailed placement's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT in flow/config.mk) when legalized again
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Clock wires are estimated on M5, as the tree was built (flow/cts_pre.tcl)
set_wire_rc -clock -layer M5
set_dont_use $::env(CTS_REPAIR_DONT_USE)

# Time against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read with the tree in place.
set ::clock_tree_built 1
source $::env(FLOW_REPO)/flow/rampion_ctx.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at both corners
# Setup repair is held to 300 passes on the worst tenth of the endpoints. Each pass with the built tree takes about three seconds, and past -60 ps the passes gained almost nothing.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 300 -verbose
# Hold repair makes one pass over the failing endpoints. Run E's first tree reached a hold TNS of -4.19 ns after about
# 3,500 buffers and then inserted 4,300 more over 5,000 iterations with no change in TNS or WNS. A pass that ends over
# the buffer cap raises RSZ-0060 after its buffers are in place; that is reported and the stage goes on, since the
# remaining misses are measured below and at sign-off.
# The margin is 5 ps here: with the flow's HOLD_SLACK_MARGIN of 15 ps, 9,466 endpoints entered repair.
set hold_margin 5
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -max_passes 1 -verbose} message]} {
    puts "cts_repair: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

# Report the worst hold paths that repair left, with their clock paths
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format end

write_db $results/4_cts.odb
