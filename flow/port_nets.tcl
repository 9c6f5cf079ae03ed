# Rampion-CTX port net names

# Name each port's net after its port
# flow/cts_pre.tcl moves each scan port onto a new net and leaves the port's name on the net inside, which write_verilog
# then prints as the port bit, shorting the port buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL"} {
        set inner "[string map {[ _ ] {}} [$bterm getName]]_inner"
        if {[$block findNet $inner] ne "NULL"} {
            utl::error FLW 71 "port nets: cannot rename net [$namesake getName], since $inner exists"
        }
        $namesake rename $inner
    }
    $net rename [$bterm getName]
}
