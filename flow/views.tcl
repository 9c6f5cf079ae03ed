# Hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set top rampion_ctx

# Load the routed block and one corner's libraries
# Each corner gets a session of its own, because a session with several corners gives the fast view the slow clock-to-output.
read_db $::env(VIEWS_ODB)
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the functional constraints without the port drivers
# The model would otherwise count the driver of each clock port into every arc.
source $platform/setRC.tcl
set sdc [open $::env(VIEWS_SDC)]
set text [read $sdc]
close $sdc
set stripped [open $out/${top}_views.sdc w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $stripped $line
    }
}
close $stripped
read_sdc $out/${top}_views.sdc

# Name each port's net after its port
source [file join [file dirname [info script]] port_nets.tcl]

# List the cells without function
# Fill, tap and decap cells have no signal pin and no Liberty view, so the netlist leaves them out.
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

# Extract and write the views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete -force $out/${top}_$corner.spef
write_spef $out/${top}_$corner.spef

# Stop on a layout without wires
# write_spef only notes that nothing was extracted, and writes no file.
if {![file exists $out/${top}_$corner.spef]} {
    utl::error FLW 72 "views: no parasitics extracted from $::env(VIEWS_ODB)"
}
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog -remove_cells $physical $out/$top.v
}
puts "views: $corner views written to $out"
exit
