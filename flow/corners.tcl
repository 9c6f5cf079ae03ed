# Rampion-CTX corner libraries

# Read the slow and fast corners, as the flow does
# The SRAMs have only a typical view, which both corners read.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_*.lib*]] {
        if {[string match *FAKE* $library]} continue
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}
