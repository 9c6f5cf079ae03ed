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

# Report the slews of the pins that sign-off found over the limit in run P2, on these parasitics
# Each is compared with its extracted slew in the run record, which sets the repair's slew margin below.
proc report_watched_slews {label} {
    foreach name {_092432_/B2 _093707_/B _089634_/B _091109_/B wire15672/A} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "grt: $label: $name is not in this netlist"
            continue
        }
        puts [format "grt: %s: %s slew %.1f ps" $label $name [expr {[get_property $pin slew_max] * 1.0}]]
    }
}
report_watched_slews "before repair"

# Repair slew, capacitance and fanout
# Run N's repair here left no slew miss on these parasitics, while sign-off found 29 pins over the limit at SS on the
# extracted ones, the worst at 377.5 ps against 320 ps (18% over), on two nets of 15 loads spread over about 100 um.
# Run P2's repair aimed 20% under each limit, and sign-off still found 4 pins over at SS (worst 329.8 ps, on the five
# loads of one AND2x2 spread over 111 um) and 4 at FF (worst 327.5 ps, a BUFx24 wire repeater's input). On these
# parasitics the same placement gave that AND2x2's worst load 240.5 ps and the repeater's input 258.5 ps before repair:
# the extraction read them 37% and 27% slower. The repair therefore aims 35% under each limit (208 ps for 320 ps),
# which such a gap takes to 285 ps.
set slew_margin 35
repair_design -slew_margin $slew_margin -verbose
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
set hold_margin 15
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 -max_passes 1 -verbose} message]} {
    puts "grt: hold repair stopped: $message"
}

# Mend the hold misses that the repair leaves
# Runs O and P ended the repair at -8.09 ps on one endpoint, the write enable of u_store.store_c2_h1.u_macro, with
# RSZ-0064, and that path reached sign-off at -4.88 ps; a trial on run P's tree with the margins of this stage left
# 8 store macro address and write-enable pins under 0 ps, the worst at -24.31 ps, and one delay cell each brought the
# worst hold slack of the stage to +0.44 ps. Each endpoint under the margin at FF takes a delay cell, one a round,
# until it reaches the margin; the cell grows with the miss (HB1 for less than 25 ps short of the margin, up to HB4).
# Every cell inserted is listed.
# The cell goes in front of the load pin of the worst hold path nearest the endpoint that keeps 60 ps of setup at SS
# after paying 2.5 times the missing hold, the cells' delay ratio of SS to FF. On run S's global route the update
# port's input registers kept only 8 to 20 ps of setup at their D pins, through the port's enable, while the data
# pin of the gate in front of them kept over 500 ps.
proc mend_hold {label ends margin setup_keep} {
    set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set targets {}
    foreach end $ends {
        lappend targets [get_full_name [$end pin]]
    }
    puts "grt: $label: [llength $targets] endpoints under $margin ps at FF"
    set mended $targets
    set inserted 0
    for {set round 1} {$round <= 6 && [llength $targets]} {incr round} {
        set next {}
        foreach name $targets {
            set hold [get_property [get_pins $name] slack_min]
            if {$hold >= $margin} continue

            # Find the load pin nearest the endpoint with room for the delay
            set need [expr {$setup_keep + 2.5 * ($margin - $hold)}]
            set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -scenes fast] 0]
            set load ""
            foreach pin [lreverse [[$path path] pins]] {
                if {[get_property $pin direction] ne "input" || [sta::is_clock $pin] \
                        || [string first / [get_full_name $pin]] < 0} continue
                set setup [get_property $pin slack_max]
                if {$setup eq "INF" || $setup >= $need} {
                    set load [get_full_name $pin]
                    break
                }
            }
            if {$load eq ""} {
                puts [format "grt: %s: %s at %.2f ps has no load pin with %.0f ps of setup on its path, left as it is" \
                    $label $name $hold $need]
                continue
            }

            # A larger cell for a larger miss
            set cell [lindex $cells [expr {min(3, int(($margin - $hold) / 25.0))}]]
            incr ::hold_mend_cells
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $load]]] \
                -load_pins [get_pins $load] -buffer_name hold_mend_$::hold_mend_cells -net_name hold_mend_net
            incr inserted
            puts [format "grt: %s: %s at %.2f ps hold: %s hold_mend_%d inserted before %s" $label $name $hold $cell \
                $::hold_mend_cells $load]
            lappend next $name
        }
        estimate_parasitics -global_routing
        set targets $next
    }
    set short 0
    foreach name $mended {
        set pin [get_pins $name]
        set hold [get_property $pin slack_min]
        if {$hold < $margin} {
            incr short
        }
        puts [format "grt: %s: %s now at %.2f ps hold, %.2f ps setup" $label $name $hold [get_property $pin slack_max]]
    }
    puts "grt: $label: $inserted delay cells inserted, $short endpoints still under $margin ps"
}
set ::hold_mend_cells 0
mend_hold "hold mend" [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin] $hold_margin 60

# Mend the paths from the input ports to a wider margin
# The port budgets are timed from a reference flop near the mean arrival of the port registers (flow/rampion_ctx.sdc),
# so a port path's hold depends on its capture flop's clock against that flop. Run S's global route read the update
# port's input registers at +5.4 to +7.3 ps and sign-off read them at -2.4 to -1.2 ps, with the capture clocks up to
# 12 ps later once routed. Over the 730 port endpoints within 30 ps at sign-off, sign-off read hold 8.0 ps worse than
# a global route of the same database in the median, 18.3 ps worse at the 1st percentile and 27.9 ps at the worst,
# against 1.0 ps in the median for the other endpoints. Paths from the inputs are therefore mended to 30 ps.
set port_hold_margin 30
mend_hold "port hold mend" [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes fast \
    -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_hold_margin] $port_hold_margin 60
puts "grt: hold mend: $::hold_mend_cells delay cells inserted in all"

# Repair slew again, since the hold buffers load their drivers' nets
repair_design -slew_margin $slew_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
puts "grt: after repair"
report_watched_slews "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}

write_guides $results/route.guide
write_db $results/5_1_grt.odb
write_sdc $results/5_1_grt.sdc
