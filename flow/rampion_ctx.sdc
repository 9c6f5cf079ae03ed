# Rampion-CTX flow constraints, both modes

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name shift_clk0 -period 5000 -waveform {0 2500} [get_ports shift_clk0]
create_clock -name shift_clk1 -period 5000 -waveform {1250 3750} [get_ports shift_clk1]
create_clock -name shift_clk2 -period 5000 -waveform {2500 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period 5000 -waveform {3750 6250} [get_ports shift_clk3]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode clocks
# test_mode and scan_en stay free here so that repair sees both modes at once. The clock muxes then pass both clock sets, which never run together.
set_clock_groups -physically_exclusive -group {core_clk ring_clk} -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have only a typical view, so their cells take 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Functional ports
set core [at_mean_arrival core_clk]
set first [at_mean_arrival shift_clk0]
set last [at_mean_arrival shift_clk3]
set budgets {
    470 {lkp_valid lkp_qpn* lkp_opcode* rsp_ready} {lkp_ready rsp_valid rsp_data* rsp_qpn* rsp_opcode*}
    530 {upd_valid upd_data*} {upd_ready}
    590 {dbl_valid dbl_data*} {dbl_ready}
    640 {host_rq_ready host_rd_valid host_rd_desc* host_rd_data* host_wr_ready} {host_rq_valid host_rq_desc* host_rd_ready host_wr_valid host_wr_desc* host_wr_data*}
    590 {ptb_in_data* ptb_in_ctrl*} {ptb_out_data* ptb_out_ctrl*}
}
foreach {budget inputs outputs} $budgets {
    set_input_delay {*}$core -max $budget [get_ports $inputs]
    set_input_delay {*}$core -min 0 [get_ports $inputs]
    set_input_delay {*}$first -max $budget -add_delay [get_ports $inputs]
    set_input_delay {*}$first -min 0 -add_delay [get_ports $inputs]
    set_output_delay {*}$core -max $budget [get_ports $outputs]
    set_output_delay {*}$core -min 0 [get_ports $outputs]
    set_output_delay {*}$last -max $budget -add_delay [get_ports $outputs]
    set_output_delay {*}$last -min 0 -add_delay [get_ports $outputs]
}

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_input_delay {*}$first -max 4000 -add_delay $ring_in
set_input_delay {*}$first -min 0 -add_delay $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
set_output_delay {*}$first -max 4000 -add_delay $ring_out
set_output_delay {*}$first -min 0 -add_delay $ring_out

# Scan ports
# scan_in only reaches SI pins, which carry data in shift alone, but functional mode still times both scan ports
# against core_clk with the pass-through budget, so both keep it here beside their group's shift clock. Run P2 timed
# scan_in against the shift clocks only, and its hold repair left two scan_in paths to SI pins at -0.86 and -0.77 ps
# in the functional sign-off.
set_input_delay {*}$core -max 590 -add_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core -max 590 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
for {set group 0} {$group < 4} {incr group} {
    set group_clock [at_mean_arrival shift_clk$group]
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        set_input_delay {*}$group_clock -max 2500 -add_delay [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$group_clock -min 0 -add_delay [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$group_clock -max 2500 -add_delay [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$group_clock -min 0 -add_delay [get_ports "scan_out\[$chain\]"]
    }
}

# Ring crossing
# The ring node and the register file meet through two-flop synchronizers with a four-phase handshake, so a bound of one core period replaces the timed path and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Both reset pins are asynchronous and enter two-flop synchronizers, so they get the same bound and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
