# Hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set top rampion_ctx
source [file join [file dirname [info script]] .. scripts views session.tcl]

# Load the routed block and one corner's libraries
# Each corner gets a session of its own, because a session with several corners gives the fast view the slow clock-to-output.
read_db $::env(VIEWS_ODB)
read_corner_libraries $corner
puts "views: $corner corner of [file tail $::env(VIEWS_ODB)]"

# Name each port's net after its port
source [file join [file dirname [info script]] port_nets.tcl]

# Extract the parasitics and read them back
# extract_parasitics leaves the timer without wires, so every figure below needs the SPEF read in again.
source [file join [file dirname [info script]] cut_rc.tcl]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${top}_$corner.spef
file delete -force $spef
write_spef $spef

# Stop on a layout without wires
# write_spef only notes that nothing was extracted, and writes no file.
if {![file exists $spef]} {
    utl::error FLW 72 "views: no parasitics extracted from $::env(VIEWS_ODB)"
}
read_spef $spef
puts "views: parasitics in [file tail $spef]"

# Write the netlist and the abstract once
if {$corner eq "slow"} {
    # Leave out the cells without function
    # Fill, tap and decap cells have no signal pin and no Liberty view.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            if {!$signal} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    puts "views: $top.v and $top.lef written"
}

# Write the timing model of the functional mode
# write_timing_model sets the port delays, loads and derates aside. Nothing may be timed before it, because the timer
# keeps the output loads of its first delay calculation, which would then count twice in every output arc (14 ps at
# SS). The budgets are therefore read against the ideal clock edge, and the clocks propagated afterwards.
read_sdc_without_drivers $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "views: ${top}_$corner.lib written"
exit
