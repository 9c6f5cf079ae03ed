# Rampion-CTX cut resistances for extraction

# Give the cut layers the platform's via resistances
# The technology LEF gives the cuts no resistance, so extract_parasitics would take every via as 0 ohm, while the
# estimates and the sign-off extraction count them. Run S's ECO read the update port's hold paths 1.2 ps better than
# sign-off did on the same wires. The values are those of the platform's set_layer_rc, in kOhm, and the database
# takes ohms.
set cuts 0
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)$} [string trim $line] -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts != 8} {
    utl::error FLW 74 "cut_rc: the platform's setRC.tcl gave $cuts via resistances, not 8 (V1 to V8)"
}
puts "cut_rc: $cuts cut layers take the platform's via resistances"
