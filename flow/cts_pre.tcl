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

# Split clock nets at the macros
# The stitch halves a gate's loads along the longer side of their box, so the lookup column select, which sits in
# both pin channels of a store row, kept clusters that straddle two macros. The tree builder then places the whole
# subtree in one channel and reaches the other across the macros, which left leaf wires of 60 to 70 um and up to
# 333 ps of clock slew at global routing in run I. The ring tree had the same fault between its two clumps of flops.
# Each gate net and the ring net is therefore cut wherever its loads straddle a macro or leave a gap over 20 um, and
# each part gets its own gate copy, or for the ring its own buffer, at the part's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc straddles_macro {located boxes} {
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
        if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# Cut a list of {iterm x y} at its widest gap until no part straddles a macro or has a gap over the limit
proc clock_parts {located boxes gap_limit} {
    if {[llength $located] < 2} {
        return [list $located]
    }
    set widest 0
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $located]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut [list $sorted $index]
            }
        }
    }
    if {$widest <= $gap_limit && ![straddles_macro $located $boxes]} {
        return [list $located]
    }
    if {$widest == 0} {
        return [list $located]
    }
    lassign $cut sorted index
    return [concat [clock_parts [lrange $sorted 0 [expr {$index - 1}]] $boxes $gap_limit] \
        [clock_parts [lrange $sorted $index end] $boxes $gap_limit]]
}

proc located_loads {net} {
    set located {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend located [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $located
}

proc part_centre {part} {
    set x 0
    set y 0
    foreach entry $part {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    return [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
}

proc move_loads {part net} {
    foreach entry $part {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
}

set gap_limit [expr {20 * $dbu}]
set gate_parts 0
set split_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set parts [clock_parts [located_loads $output] $macro_boxes $gap_limit]
    if {[llength $parts] < 2} continue
    incr split_gates
    $gate setLocation {*}[part_centre [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_part_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        move_loads $part $net
        $copy setLocation {*}[part_centre $part]
        $copy setPlacementStatus PLACED
        incr gate_parts
    }
}
puts "cts: $split_gates clock gate nets split at macros and gaps, $gate_parts gate copies added"

# Find the ring clock net from its port
set ring_net ""
foreach iterm [[$block findNet ring_clk] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
        set ring_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$ring_net eq ""} {
    utl::error FLW 67 "cts: no clock mux found on ring_clk"
}
set parts [clock_parts [located_loads $ring_net] $macro_boxes $gap_limit]
if {[llength $parts] > 1} {
    set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set index 0
    foreach part $parts {
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_ring_part_$index"]
        set net [odb::dbNet_create $block "clknet_ring_part_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $ring_net
        [$buffer findITerm Y] connect $net
        move_loads $part $net
        $buffer setLocation {*}[part_centre $part]
        $buffer setPlacementStatus PLACED
        incr index
    }
}
puts "cts: ring clock net cut into [llength $parts] parts"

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
# Cells keep the detailed placement's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT in flow/config.mk) when legalized again
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
puts "cts: 32 scan port buffers of [$port_buffer getName] added"
