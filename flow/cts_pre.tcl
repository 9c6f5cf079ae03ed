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

# Split the trees of groups 0 and 1
# The flops of each lie in two fields, west and east of the store macros, and a single tree branched over the macros
# to leaves up to 125 ps late. Each field gets a buffer of its own at its centroid, so the tree builder makes a subtree
# for each; the two fields are found by 2-means on the sink locations.
set split_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![string match "g_clock*u_core_mux.u_clock_ao" [$inst getName]]} continue
    regexp {([0-9])} [$inst getName] -> group
    if {$group > 1} continue
    set root [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Seed the fields at the westmost and eastmost sinks
    set by_x [lsort -integer -index 1 $sinks]
    set centers [list [lrange [lindex $by_x 0] 1 2] [lrange [lindex $by_x end] 1 2]]
    for {set pass 0} {$pass < 20} {incr pass} {
        set sums {{0 0 0} {0 0 0}}
        set fields {}
        foreach sink $sinks {
            lassign $sink iterm x y
            set distances {}
            foreach center $centers {
                lappend distances [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
            }
            set field [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lappend fields $field
            lassign [lindex $sums $field] sum_x sum_y count
            lset sums $field [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        }
        set centers {}
        foreach sum $sums {
            lassign $sum sum_x sum_y count
            lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }

    # Hang each field on its own buffer
    set field_nets {}
    foreach field {0 1} center $centers {
        set buffer [odb::dbInst_create $block $split_buffer "clock_field_${group}_$field"]
        set net [odb::dbNet_create $block "clock_field_${group}_$field"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$center
        $buffer setPlacementStatus PLACED
        lappend field_nets $net
        lassign [lindex $sums $field] sum_x sum_y count
        puts [format "cts: group %d field %d, %d sinks around (%.1f, %.1f) um" $group $field $count \
            [expr {[lindex $center 0] / double([$block getDbUnitsPerMicron])}] \
            [expr {[lindex $center 1] / double([$block getDbUnitsPerMicron])}]]
    }
    foreach sink $sinks field $fields {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [lindex $field_nets $field]
    }
}
detailed_placement
global_connect
