# Rampion-CTX scan groups and chains

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return [port_of [[$inst findITerm A] getNet]]
    }
    return ""
}

proc input_ports {inst} {
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set port [port_of [$iterm getNet]]
        if {$port ne ""} {
            lappend ports $port
        }
    }
    return $ports
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[port_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $inst
        }
    }
    return $loads
}

# Find the clock muxes
# Each mux is the cell that sees both its functional clock port and its shift clock port.
set candidates {}
for {set group 0} {$group < 4} {incr group} {
    lappend candidates {*}[port_loads [[$block findBTerm shift_clk$group] getNet]]
}
set muxes {}
foreach inst [lsort -unique $candidates] {
    set ports [input_ports $inst]
    for {set group 0} {$group < 4} {incr group} {
        if {"core_clk" in $ports && "shift_clk$group" in $ports} {
            dict set muxes $group $inst
        }
    }
    if {"ring_clk" in $ports && "shift_clk0" in $ports} {
        dict set muxes ring $inst
    }
}
foreach key {0 1 2 3 ring} {
    if {![dict exists $muxes $key]} {
        utl::error FLW 50 "scan: no clock mux found for $key"
    }
}
set root_nets {}
dict for {key inst} $muxes {
    dict set root_nets $key [[[$inst findITerm Y] getNet] getName]
    puts "scan: clock mux $key is [$inst getName]"
}

# Split clock gates by location
# A gate whose flops spread over a large area (the pass-through's second stage covers the whole east region) needs a
# deep subtree of its own, which the tree builder then matches with delay buffers on every other branch. Each gate is
# copied for every cluster of at most 32 of its loads, on the same clock, enable and test enable, and each copy stands
# at its cluster's centre. The clusters come from halving the loads along the longer side of their bounding box.
proc bisect_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set located {}
    foreach iterm $loads {
        lappend located [list $iterm {*}[centre [$iterm getInst]]]
    }
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $located]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [bisect_loads $low $size] [bisect_loads $high $size]]
}

set gate_loads 32
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match *_copy_* [$gate getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [$gate findITerm GCLK]]
    set clusters [bisect_loads $loads $gate_loads]
    set index -1
    foreach cluster $clusters {
        incr index
        set x 0
        set y 0
        foreach iterm $cluster {
            lassign [centre [$iterm getInst]] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        if {$index == 0} {
            $gate setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "scan: $copies clock gate copies added, at most $gate_loads loads on each gate"

# Trace each clock sink to the top of its branch
# A branch is a flop or macro on a mux net, or a clock gate on a mux net with every flop and gate below it.
proc branch_top {iterm root_names} {
    set net [$iterm getNet]
    if {[$net getName] in $root_names} {
        return [list $iterm [lsearch -inline -exact $root_names [$net getName]]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        utl::error FLW 51 "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [branch_top [$inst findITerm CLK] $root_names]
    }
    if {[string match BUF* $master]} {
        return [branch_top [$inst findITerm A] $root_names]
    }
    utl::error FLW 52 "scan: clock net [$net getName] is driven by $master"
}

set root_names [dict values $root_nets]
set branches {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        set clock_pin [$inst findITerm CLK]
        incr flop_count
    } elseif {[$master isBlock]} {
        set clock_pin [$inst findITerm clk]
    } else {
        continue
    }
    lassign [branch_top $clock_pin $root_names] top root
    set key [$top getId]
    if {[dict exists $branches $key]} {
        set branch [dict get $branches $key]
    } else {
        set branch [dict create pin $top root $root flops {} macros {}]
    }
    dict lappend branch [expr {[$master isBlock] ? "macros" : "flops"}] $inst
    dict set branches $key $branch
}
puts "scan: $flop_count flops in [dict size $branches] clock branches"

# Weigh each branch by its flops at their mean location
# The ring branches form one unit, so that the whole ring domain lands in one group.
proc make_unit {branches keys ring} {
    set members {}
    set count 0
    foreach key $keys {
        set branch [dict get $branches $key]
        lappend members {*}[dict get $branch flops]
        incr count [llength [dict get $branch flops]]
    }
    if {![llength $members]} {
        foreach key $keys {
            lappend members {*}[dict get [dict get $branches $key] macros]
        }
    }
    set x 0
    set y 0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list $keys [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $count $ring]
}

set units {}
set ring_keys {}
dict for {key branch} $branches {
    if {[dict get $branch root] eq [dict get $root_nets ring]} {
        lappend ring_keys $key
    } else {
        lappend units [make_unit $branches [list $key] 0]
    }
}
if {![llength $ring_keys]} {
    utl::error FLW 54 "scan: the ring clock mux drives no flop"
}
set ring_unit [make_unit $branches $ring_keys 1]
set ring_flops [lindex $ring_unit 3]
lappend units $ring_unit

# Find the store field
# The groups follow the store macros, so that no group tree has to branch across a macro row.
set store_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *store_c* [$inst getName]]} {
        lappend store_boxes [$inst getBBox]
    }
}
if {[llength $store_boxes] != 8} {
    utl::error FLW 55 "scan: [llength $store_boxes] store macros found, 8 expected"
}
set store_left [tcl::mathfunc::min {*}[lmap box $store_boxes {$box xMin}]]
set store_right [tcl::mathfunc::max {*}[lmap box $store_boxes {$box xMax}]]
set store_bottom [tcl::mathfunc::min {*}[lmap box $store_boxes {$box yMin}]]
set store_top [tcl::mathfunc::max {*}[lmap box $store_boxes {$box yMax}]]
set east_edge [expr {$store_right + 2 * [$block getDbUnitsPerMicron]}]

# Sort units into regions
# The west group takes the west strip and the channels inside the store field, the north and south groups the strips
# above and below the rows, and the east region is cut by height to fill the north and south groups.
set total 0
foreach unit $units {
    incr total [lindex $unit 3]
}
set target [expr {$total / 4.0}]
set regions [dict create west {} north {} south {} east {}]
foreach unit $units {
    lassign $unit keys x y count ring
    if {$ring || $x < $store_left} {
        dict lappend regions west $unit
    } elseif {$x < $east_edge && $y > $store_top} {
        dict lappend regions north $unit
    } elseif {$x < $east_edge && $y < $store_bottom} {
        dict lappend regions south $unit
    } elseif {$x < $east_edge} {
        dict lappend regions west $unit
    } else {
        dict lappend regions east $unit
    }
}

proc unit_count {units} {
    set count 0
    foreach unit $units {
        incr count [lindex $unit 3]
    }
    return $count
}

# Fill the north and south groups from the top and the bottom of the east region
set east [lsort -real -index 2 [dict get $regions east]]
foreach {name order} {south increasing north decreasing} {
    set east [lsort -real -$order -index 2 $east]
    set count [unit_count [dict get $regions $name]]
    while {[llength $east] && $count + [lindex $east 0 3] <= $target} {
        dict lappend regions $name [lindex $east 0]
        incr count [lindex $east 0 3]
        set east [lrange $east 1 end]
    }
}
dict set regions east $east

# Balance the groups to within one flop
# Single flops move from the largest group to the group whose centre is nearest, the flop nearest that centre first.
# The centres are taken once, before any flop moves.
proc group_centre {units} {
    set x 0.0
    set y 0.0
    set count 0
    foreach unit $units {
        set weight [expr {max(1, [lindex $unit 3])}]
        set x [expr {$x + [lindex $unit 1] * $weight}]
        set y [expr {$y + [lindex $unit 2] * $weight}]
        incr count $weight
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set names {west south north east}
set counts {}
set centres {}
foreach name $names {
    dict set counts $name [unit_count [dict get $regions $name]]
    dict set centres $name [group_centre [dict get $regions $name]]
}
for {set step 0} {$step < 5000} {incr step} {
    set sizes [dict values $counts]
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= 1} break
    set largest [lindex $names [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]]
    set donors [lsearch -all -inline -index 3 -integer [dict get $regions $largest] 1]
    set donors [lsearch -all -inline -index 4 -integer $donors 0]
    if {![llength $donors]} {
        utl::error FLW 56 "scan: group $largest has no single flop left to give"
    }
    set best ""
    set best_distance 1e30
    foreach name $names {
        if {$name eq $largest || [dict get $counts $name] >= [dict get $counts $largest] - 1} continue
        lassign [dict get $centres $name] cx cy
        foreach unit $donors {
            set distance [expr {abs([lindex $unit 1] - $cx) + abs([lindex $unit 2] - $cy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $name $unit]
            }
        }
    }
    lassign $best receiver unit
    set donor_units [dict get $regions $largest]
    set position [lsearch -exact $donor_units $unit]
    dict set regions $largest [lreplace $donor_units $position $position]
    dict lappend regions $receiver $unit
    dict incr counts $largest -1
    dict incr counts $receiver
}
set groups [lmap name $names {dict get $regions $name}]
foreach name $names group $groups {
    lassign [group_centre $group] cx cy
    puts [format "scan: %s region, %d flops around (%.1f, %.1f) um" $name [unit_count $group] \
        [expr {$cx / [$block getDbUnitsPerMicron]}] [expr {$cy / [$block getDbUnitsPerMicron]}]]
}

# Hang each group on its own clock mux
set rehooked 0
for {set group 0} {$group < 4} {incr group} {
    set root [$block findNet [dict get $root_nets $group]]
    set members {}
    set x 0
    set y 0
    foreach unit [lindex $groups $group] {
        foreach key [lindex $unit 0] {
            set branch [dict get $branches $key]
            if {![lindex $unit 4]} {
                set pin [dict get $branch pin]
                if {[[$pin getNet] getName] ne [$root getName]} {
                    $pin disconnect
                    $pin connect $root
                    incr rehooked
                }
            }
            lappend members {*}[dict get $branch flops]
        }
        set x [expr {$x + [lindex $unit 1] * max(1, [lindex $unit 3])}]
        set y [expr {$y + [lindex $unit 2] * max(1, [lindex $unit 3])}]
    }
    dict set group_flops $group $members
    set mux [dict get $muxes $group]
    set weight [expr {max(1, [llength $members])}]
    $mux setLocation [expr {round($x / $weight)}] [expr {round($y / $weight)}]
    puts "scan: group $group has [llength $members] flops"
}
puts "scan: $rehooked clock branches moved to their group's mux, $ring_flops ring flops kept on the ring mux in group 0"

# Order flops along a chain by location
# Each group is cut into four columns of equal count, and each column is walked bottom to top.
proc chain_order {members} {
    set located {}
    foreach inst $members {
        lappend located [list $inst {*}[centre $inst]]
    }
    set located [lsort -real -index 1 $located]
    set count [llength $located]
    set chains {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set first [expr {($chain * $count) / 4}]
        set last [expr {(($chain + 1) * $count) / 4 - 1}]
        set column [lsort -real -index 2 [lrange $located $first $last]]
        set flops {}
        foreach entry $column {
            lappend flops [lindex $entry 0]
        }
        lappend chains $flops
    }
    return $chains
}

proc is_first_sync_stage {inst} {
    return [string match *sync_stage0* [$inst getName]]
}

# Join a scan output port to the net of the last flop in its chain
proc connect_port {block port_name iterm} {
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_chain"]
        $iterm connect $net
    }
    $bterm disconnect
    $bterm connect $net
    return $old
}

# Stitch sixteen chains
set orphans {}
set lengths {}
for {set group 0} {$group < 4} {incr group} {
    set chains [chain_order [dict get $group_flops $group]]
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $group + $index}]
        set flops [lindex $chains $index]
        if {[is_first_sync_stage [lindex $flops end]]} {
            set swap [lsearch -not [lmap inst $flops {is_first_sync_stage $inst}] 1]
            set last [lindex $flops end]
            lset flops end [lindex $flops $swap]
            lset flops $swap $last
        }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_in_net [$scan_in getNet]
        if {$scan_in_net eq "NULL"} {
            set scan_in_net [odb::dbNet_create $block "scan_in_${chain}_chain"]
            $scan_in connect $scan_in_net
        }
        [[lindex $flops 0] findITerm SI] connect $scan_in_net
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set previous [lindex $flops [expr {$position - 1}]]
            [[lindex $flops $position] findITerm SI] connect [[$previous findITerm QN] getNet]
        }
        lappend orphans [connect_port $block "scan_out\[$chain\]" [[lindex $flops end] findITerm QN]]
        lappend lengths [llength $flops]
    }
}

# Remove the cells that drove the old scan outputs
set removed 0
while {[llength $orphans]} {
    set next {}
    foreach net $orphans {
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        set driver [driver_of $net]
        if {$loads > 0 || $driver eq ""} continue
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set orphans [lsort -unique $next]
}
puts "scan: 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $removed tie and buffer cells removed"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 53 "scan: chains are not balanced: $lengths"
}
