# Rampion-CTX global routing and repair
# Routing and repair share one session, because an incremental route needs the routes of the same session: run F's
# trial read 5_1_grt.odb into a new session and its incremental route stopped with GRT-0228 (an edge usage of 65535).

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read both corners
source $::env(FLOW_REPO)/flow/corners.tcl
read_db $results/4_cts.odb
# Cells keep the detailed placement's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT in flow/config.mk) when legalized again
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_REPO)/flow/grt_rc.tcl
set_dont_use $::env(GRT_DONT_USE)

# Time against the built tree
set ::clock_tree_built 1
source $::env(FLOW_REPO)/flow/rampion_ctx.sdc
set_propagated_clock [all_clocks]

# Set routing layers
# Run E's global route put 48% and 52% of M2 and M3 in use against 15% of M7, and the detailed router's markers were
# mostly M2 and M3 spacing and end-of-line rules. M2 and M3 keep half their tracks, so longer nets climb to M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7

# Route
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair slew, capacitance and fanout
# Run N's repair here left no slew miss on these parasitics, while sign-off found 29 pins over the limit at SS on the
# extracted ones, the worst at 377.5 ps against 320 ps (18% over), on two nets of 15 loads spread over about 100 um.
# The repair therefore aims 20% under each slew limit.
repair_design -slew_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Leave setup to the post-route ECO
# Run K's setup repair on these parasitics stalled three times on the store write-buffer inputs, at -141 ps (20% of the
# endpoints, 200 passes) and -166 ps (5%, 10 passes), at several seconds a pass, and no iteration or pass bound ended
# it. Its paths come from the update merge stage through fanout trees of about 30 loads, which the placement must
# shorten; the routed database is repaired on its extraction.

# Repair hold
# The pass is capped at 3% of the cells in new buffers. A pass that ends over the cap raises RSZ-0060 after its
# buffers are placed, which is reported, and the misses left are measured below and at sign-off.
# Run N's repair here aimed 5 ps over each hold check and ended at +1.97 ps on these parasitics, while the routed and
# extracted database read -9.33 ps at FF before the post-route ECO: an 11.3 ps gap, which the margin of 15 ps covers.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 3 -max_passes 1 -verbose} message]} {
    puts "grt: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
puts "grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}

write_guides $results/route.guide
write_db $results/5_1_grt.odb
write_sdc $results/5_1_grt.sdc
