# Rampion-CTX clock tree setup

# Estimate clock wires on M5
# The platform estimate of 51 ohm/um for clock wires is about three times the M5 value, which the tree is routed on.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops. They are hung on the flop tree after it is built.
set ::sram_clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set ::sram_clock_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "cts: [dict size $::sram_clock_roots] SRAM clock pins held back from the tree"

# Buffer the scan ports
# The chains are stitched after the flow's port buffering, so scan_in and scan_out would meet flop pins directly. Each gets the buffer that the other ports have, placed at its pin, which also gives hold repair a net of its own to delay.
set block [ord::get_db_block]
proc port_buffer_master {block} {
    foreach iterm [[[$block findBTerm lkp_valid] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            return $master
        }
    }
    utl::error FLW 61 "cts: lkp_valid has no port buffer to copy"
}
set port_buffer [port_buffer_master $block]
set added 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 62 "cts: [$bterm getName] is not connected"
    }
    set index [string map {[ "" ] ""} [string range [$bterm getName] [string first \[ [$bterm getName]] end]]
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set buffer [odb::dbInst_create $block $port_buffer "scan_${kind}_buffer_$index"]
    $net rename "scan_${kind}_inner_$index"
    set outer [odb::dbNet_create $block [$bterm getName]]
    $outer setSigType SIGNAL
    $bterm disconnect
    $bterm connect $outer
    if {$kind eq "in"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr added
}
if {$added != 32} {
    utl::error FLW 63 "cts: $added scan port buffers added, 32 expected"
}
detailed_placement
global_connect
puts "cts: 32 scan port buffers of [$port_buffer getName] added"
