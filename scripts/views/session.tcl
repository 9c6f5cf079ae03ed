# Timing session setup for the hand-off views

# Read the cell and macro libraries of one corner (slow or fast)
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set process [dict get {slow SS fast FF} $corner]
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_${process}_nldm_*.lib*]] {
        if {[string match *FAKE* $library]} continue
        read_liberty $library
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
}

# Read a mode's constraints without the port drivers
# write_timing_model counts a clock port's driving cell into every arc (29 ps at SS here), and the chip times its own
# driver into every pin, so the model and its check are both timed from the pins. Returns the lines left out.
proc read_sdc_without_drivers {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set kept {}
    set dropped {}
    foreach line [split $text "\n"] {
        if {[string match set_driving_cell* [string trim $line]]} {
            lappend dropped $line
        } else {
            lappend kept $line
        }
    }
    if {![llength $dropped]} {
        utl::error FLW 73 "views: no set_driving_cell in $sdc to leave out"
    }
    set channel [file tempfile stripped views.sdc]
    puts $channel [join $kept "\n"]
    close $channel
    read_sdc $stripped
    file delete $stripped
    return $dropped
}
