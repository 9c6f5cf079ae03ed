# Rampion-CTX clock tree completion

set block [ord::get_db_block]

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Walk up from a tree cell through buffers and clock gates to the clock mux
proc tree_root {inst} {
    while {1} {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set pin A
        } elseif {[string match ICG* $master]} {
            set pin CLK
        } else {
            return $inst
        }
        set driver [driver_of [[$inst findITerm $pin] getNet]]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Collect the nets of a tree above its clock gates
# The walk stops at clock gates, because a macro behind a gate would lose its clock whenever the gate is closed.
proc ungated_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found $net
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $found
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set box [[$iterm getInst] getBBox]
            return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        }
    }
    return 1e12
}

# Move flops off branch nets
# The tree builder leaves a few flops on a net that also feeds tree buffers. Run F had one at the far end of a group 0
# branch, with 633 ps of clock slew. Each goes to the output of the nearest buffer on that net.
foreach net [$block getNets] {
    set flops {}
    set buffers {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $iterm
        } elseif {[string match clkbuf* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    if {![llength $flops] || ![llength $buffers]} continue
    foreach iterm $flops {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set nearest_distance 1e12
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            set distance [driver_distance $output $x $y]
            if {$distance < $nearest_distance} {
                set nearest $output
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $nearest
        puts [format "cts: %s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] [$net getName] \
            [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# Split leaves that span far more than a cluster
# The tree builder's clusters are bounded at CTS_CLUSTER_DIAMETER (30 um), but in run N it drew one leaf of group 0,
# clknet_leaf_95, over 16 flops from y 6.9 to 121.6 um along the west edge, where flops are sparse: its BUFx12 at
# y 73.8 um gave 69.4 ps of clock slew at TT on the four southern flops, over the sign-off clock slew bar of 60 ps.
# It was the only leaf of flops whose sinks spanned more than 61 um (half perimeter of their box); the next were
# clock gate nets of four loads. A leaf of flops whose sinks span more than 80 um is cut along its longer side into
# parts of equal count, one for every 60 um of span. The part nearest the driver keeps it; every other part gets a
# copy of the driver at its centre, fed from the driver's input net. The leaf balance below then treats each part as
# a leaf of its own, and the chains are stitched on the new leaves.
set split_span 80.0
set split_part 60.0
set split_index 0
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [list $iterm {*}[centre_of $inst]]
        }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * $scale}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $scale}]
    set span [expr {$width + $height}]
    if {$span <= $split_span} continue
    set parts [expr {int(ceil($span / $split_part))}]
    set sinks [lsort -integer -index [expr {$height > $width ? 2 : 1}] $sinks]
    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    set groups {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        lappend groups [lrange $sinks $first [expr {$first + $size - 1}]]
    }
    # Centre of each part, and the part nearest the driver
    set driver_inst [$driver getInst]
    set driver_centre [centre_of $driver_inst]
    set centres {}
    set kept 0
    set kept_distance 1e12
    set index 0
    foreach group $groups {
        set centre [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]]
        lappend centres $centre
        if {[distance $centre $driver_centre] < $kept_distance} {
            set kept $index
            set kept_distance [distance $centre $driver_centre]
        }
        incr index
    }
    set input [[$driver_inst findITerm A] getNet]
    set index -1
    foreach group $groups centre $centres {
        incr index
        if {$index == $kept} continue
        set copy [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_split_$split_index"]
        set box [$copy getBBox]
        $copy setLocation [expr {[lindex $centre 0] - ([$box xMax] - [$box xMin]) / 2}] [lindex $centre 1]
        $copy setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block "clknet_split_$split_index"]
        $part_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $part_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $part_net
        }
        incr split_index
    }
    puts [format "cts: leaf %s split: %d flops over %.1f x %.1f um cut into %d parts of up to %d" [$net getName] \
        [llength $sinks] $width $height [llength $groups] $size]
}
puts "cts: $split_index leaf driver copies added"
if {$split_index} {
    detailed_placement
}

# Stitch the chains again by leaf
# The chains were cut by location before the tree existed, so a chain step could join two flops on distant leaves and
# carry their skew as a hold miss in both modes. Each group's flops are now ordered leaf by leaf, the leaves along a
# serpentine of 20 um bands over the group, and cut again into four chains of equal length. The scan ports all stand
# on the south edge, and a chain that ended far from its scan_out left the functional budget of that port to a long
# wire (scan_out[11] missed it by 25 ps in run I). Each chain therefore starts at the free flop nearest its scan_in and
# ends at the free flop nearest its scan_out, and its share of the leaf order runs between them.
# Find what a chain net reaches through buffers
# Placement repair can put buffers between a flop's QN and the next SI, or in front of a scan port buffer.
proc chain_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found $inst
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                lappend found $inst
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc chain_members {block chain} {
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL"} {
        utl::error FLW 66 "cts: scan_in_buffer_$chain not found"
    }
    set net [[$buffer findITerm Y] getNet]
    set flops {}
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            utl::error FLW 64 "cts: chain $chain reaches [llength $next] scan loads after [llength $flops] flops"
        }
        if {[string match scan_out_buffer_* [$next getName]]} {
            return [list $flops $buffer $next]
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

proc serpentine_key {inst band} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc port_centre {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distances of a chain's first flop from scan_in and its last flop from scan_out, in um
proc end_distances {block chain flops} {
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set start [distance [centre_of [lindex $flops 0]] [port_centre $block "scan_in\[$chain\]"]]
    set end [distance [centre_of [lindex $flops end]] [port_centre $block "scan_out\[$chain\]"]]
    return [list [expr {$start * $scale}] [expr {$end * $scale}]]
}

proc leaf_steps {chains} {
    set steps 0
    foreach flops $chains {
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set previous [[[lindex $flops [expr {$position - 1}]] findITerm CLK] getNet]
            if {[[[lindex $flops $position] findITerm CLK] getNet] ne $previous} {
                incr steps
            }
        }
    }
    return $steps
}

set band [expr {20 * [$block getDbUnitsPerMicron]}]
set steps_before 0
set steps_after 0
set lengths {}
for {set group 0} {$group < 4} {incr group} {
    set old_chains {}
    set members {}
    set out_buffers {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        lassign [chain_members $block $chain] flops in_buffer out_buffer
        lappend old_chains $flops
        lappend members {*}$flops
        dict set in_nets $chain [[$in_buffer findITerm Y] getNet]
        dict set out_buffers $chain $out_buffer
    }
    incr steps_before [leaf_steps $old_chains]

    # Order leaves, then flops within each leaf
    set leaves [dict create]
    foreach flop $members {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set leaf_order {}
    dict for {net flops} $leaves {
        set x 0
        set y 0
        foreach flop $flops {
            set box [$flop getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $flops]
        set row [expr {($y / $count) / $band}]
        lappend leaf_order [list $net $row [expr {$row % 2 ? -($x / $count) : $x / $count}]]
    }
    set leaf_order [lsort -integer -index 1 [lsort -integer -index 2 $leaf_order]]
    set sequence {}
    foreach entry $leaf_order {
        set keyed {}
        foreach flop [dict get $leaves [lindex $entry 0]] {
            lappend keyed [list $flop {*}[serpentine_key $flop $band]]
        }
        foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend sequence [lindex $item 0]
        }
    }

    # Take the chain ends nearest the scan ports out of the sequence
    set located [lmap flop $sequence {list $flop [centre_of $flop]}]
    set ends [dict create]
    set taken [dict create]
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $group + $index}]
        foreach {kind port} [list last "scan_out\[$chain\]" first "scan_in\[$chain\]"] {
            set pin [port_centre $block $port]
            set best ""
            set best_distance 1e30
            foreach entry $located {
                lassign $entry flop centre
                if {[dict exists $taken $flop]} continue
                if {$kind eq "last" && [string match *sync_stage0* [$flop getName]]} continue
                set separation [distance $centre $pin]
                if {$separation < $best_distance} {
                    set best $flop
                    set best_distance $separation
                }
            }
            dict set ends $chain $kind $best
            dict set taken $best 1
        }
    }
    set middle {}
    foreach flop $sequence {
        if {![dict exists $taken $flop]} {
            lappend middle $flop
        }
    }

    # Cut and connect four chains
    set count [llength $middle]
    set new_chains {}
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $group + $index}]
        set first [dict get $ends $chain first]
        set last [dict get $ends $chain last]
        set share [lrange $middle [expr {($index * $count) / 4}] [expr {(($index + 1) * $count) / 4 - 1}]]

        # Run the share in whichever direction joins its ends more closely
        set forward [expr {[distance [centre_of $first] [centre_of [lindex $share 0]]] + \
            [distance [centre_of [lindex $share end]] [centre_of $last]]}]
        set backward [expr {[distance [centre_of $first] [centre_of [lindex $share end]]] + \
            [distance [centre_of [lindex $share 0]] [centre_of $last]]}]
        if {$backward < $forward} {
            set share [lreverse $share]
        }
        set flops [concat [list $first] $share [list $last]]

        lassign [end_distances $block $chain [lindex $old_chains $index]] start_before end_before
        [[lindex $flops 0] findITerm SI] connect [dict get $in_nets $chain]
        for {set position 1} {$position < [llength $flops]} {incr position} {
            [[lindex $flops $position] findITerm SI] connect [[[lindex $flops [expr {$position - 1}]] findITerm QN] getNet]
        }
        set out_pin [[dict get $out_buffers $chain] findITerm A]
        $out_pin disconnect
        $out_pin connect [[[lindex $flops end] findITerm QN] getNet]
        lassign [end_distances $block $chain $flops] start_after end_after
        puts [format "cts: chain %d starts %.1f um from scan_in (%.1f before) and ends %.1f um from scan_out (%.1f before)" \
            $chain $start_after $start_before $end_after $end_before]
        lappend new_chains $flops
        lappend lengths [llength $flops]
    }
    incr steps_after [leaf_steps $new_chains]
}
# Remove the buffers that the old chains left without loads
set removed 0
set pending [lmap inst [$block getInsts] {$inst getName}]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* $name]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        foreach iterm [$input getITerms] {
            lappend next [[$iterm getInst] getName]
        }
    }
    set pending [lsort -unique $next]
}
puts "cts: $removed buffers of the old chains removed"
puts "cts: chains stitched again by leaf, $steps_before scan steps between leaves before and $steps_after after"
puts "cts: chain lengths [lsort -integer -unique $lengths]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 65 "cts: chains are not balanced: $lengths"
}

# Time against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(FLOW_REPO)/flow/rampion_ctx.sdc
estimate_parasitics -placement

proc source_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [source_port [[[$driver getInst] findITerm A] getNet]]
    }
    return ""
}

# Rising clock arrival at a pin, as {clock {corner seconds}}
proc pin_arrivals {name} {
    return [::clock_arrival::at_vertex [lindex [[get_pins [string map {\\ ""} $name]] vertices] 0] rise 1]
}

proc net_arrival {net} {
    set driver [driver_of $net]
    return [pin_arrivals "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# Time every flop once: its leaf net, its clock mux and its arrivals
proc flop_arrivals {block} {
    sta::worst_slack_cmd max
    set roots [dict create]
    set found [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $roots $net]} {
            set driver [driver_of $net]
            dict set roots $net [expr {$driver eq "" ? "" : [tree_root [$driver getInst]]}]
        }
        dict set found $inst [list $net [dict get $roots $net] [pin_arrivals "[$inst getName]/CLK"]]
    }
    return $found
}

# Mean arrival of a clock at the flops under one mux, as {slow fast}
proc mean_arrival {flops mux clock} {
    set sums {slow 0.0 fast 0.0}
    set count 0
    dict for {inst entry} $flops {
        lassign $entry net root arrivals
        if {$root ne $mux || ![dict exists $arrivals $clock slow]} continue
        dict for {corner time} [dict get $arrivals $clock] {
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
        incr count
    }
    if {!$count} {
        utl::error FLW 68 "cts: no flop under [$mux getName] has a $clock arrival"
    }
    return [list [expr {[dict get $sums slow] / $count}] [expr {[dict get $sums fast] / $count}]]
}

# Pick the number of delay stages that leaves the smaller worst residual over both corners
# A stage is cell delay, while the gaps it closes are partly wire, so a count set at the slow corner alone can leave
# tens of picoseconds at the fast one.
proc balance_stages {gaps delays} {
    set best 0
    set best_residual 1.0
    for {set count 0} {$count <= 40} {incr count} {
        set residual 0.0
        foreach gap $gaps delay $delays {
            set residual [expr {max($residual, abs($gap - $count * $delay))}]
        }
        if {$residual < $best_residual} {
            set best $count
            set best_residual $residual
        }
    }
    return $best
}

# Put a chain of delay buffers in front of an input pin, at its cell
proc delay_pin {iterm stages name} {
    if {!$stages} return
    set block [ord::get_db_block]
    set source [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [odb::dbInst_create $block $::buffer_master "clkbuf_${name}_delay_$stage"]
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        set next [odb::dbNet_create $block "clknet_${name}_delay_$stage"]
        $next setSigType CLOCK
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $next
        set source $next
    }
    $iterm disconnect
    $iterm connect $source
}

# Put a chain of delay buffers between a mux and its tree
proc delay_tree {mux stages name} {
    if {!$stages} return
    set block [ord::get_db_block]
    set tree [[$mux findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$tree getITerms] [$mux findITerm Y]]
    set location [$mux getLocation]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [odb::dbInst_create $block $::buffer_master "clkbuf_${name}_delay_$stage"]
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        set next [odb::dbNet_create $block "clknet_${name}_delay_$stage"]
        $next setSigType CLOCK
        [$delay findITerm A] connect $tree
        [$delay findITerm Y] connect $next
        set tree $next
    }
    foreach iterm $loads {
        $iterm connect $tree
    }
}

set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

# Move far clock gates to a nearer leaf
# The tree builder clusters the clock gates of a mux net as macros, four to a leaf within 168 um, and hung a few gates
# on its own delay buffers, up to 100 um from their driver (116 ps of clock slew in run I). A gate more than 30 um
# from its driver moves to the net of the same tree that clocks gates from a buffer within 30 um of it and whose
# arrival is nearest to that of its own net, so that its flops do not become the latest of the group.
set limit [expr {30 * $dbu}]
set gate_nets {}
set gates {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![dict exists $gate_nets $net]} {
        set arrivals [net_arrival $net]
        if {![dict exists $arrivals core_clk slow]} continue
        dict set gate_nets $net [list [tree_root [$driver getInst]] [centre_of [$driver getInst]] \
            [dict get $arrivals core_clk slow]]
    }
    lappend gates [list $inst $net]
}
set moved 0
foreach entry $gates {
    lassign $entry inst net
    lassign [dict get $gate_nets $net] root driver_centre arrival
    set centre [centre_of $inst]
    set separation [distance $centre $driver_centre]
    if {$separation <= $limit} continue
    set nearest ""
    set nearest_gap 1.0
    dict for {candidate place} $gate_nets {
        lassign $place candidate_root candidate_centre candidate_arrival
        if {$candidate_root ne $root || [distance $centre $candidate_centre] > $limit} continue
        if {abs($candidate_arrival - $arrival) < $nearest_gap} {
            set nearest $candidate
            set nearest_gap [expr {abs($candidate_arrival - $arrival)}]
        }
    }
    if {$nearest eq ""} {
        puts [format "cts: %s stays %.1f um from its driver, with no gate net nearer" [$inst getName] \
            [expr {$separation / double($dbu)}]]
        continue
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $nearest
    incr moved
}
puts "cts: $moved clock gates moved to a leaf within 30 um"
estimate_parasitics -placement

# Measure one BUFx12 stage at both corners
# Run I counted 23 ps a stage, but a BUFx12 that drives the next one reads about 35 ps at SS on this tree, so the stage
# is taken as the median over the tree's own buffer pairs that stand within 5 um of each other.
sta::worst_slack_cmd max
set samples {slow {} fast {}}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $::buffer_master || [llength [dict get $samples slow]] >= 400} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [loads_of $output]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne $::buffer_master} continue
    if {[distance [centre_of $inst] [centre_of [[lindex $loads 0] getInst]]] > 5 * $dbu} continue
    set input [pin_arrivals "[$inst getName]/A"]
    set output [pin_arrivals "[$inst getName]/Y"]
    if {![dict exists $input core_clk fast] || ![dict exists $output core_clk fast]} continue
    foreach corner {slow fast} {
        dict lappend samples $corner [expr {[dict get $output core_clk $corner] - [dict get $input core_clk $corner]}]
    }
}
if {[llength [dict get $samples slow]] < 10} {
    utl::error FLW 69 "cts: too few BUFx12 pairs in the tree to measure a stage on"
}
set delays [lmap corner {slow fast} {
    set sorted [lsort -real [dict get $samples $corner]]
    lindex $sorted [expr {[llength $sorted] / 2}]
}]
puts [format "cts: a BUFx12 stage takes %.1f ps at the slow corner and %.1f ps at the fast corner, median of %d" \
    {*}[lmap delay $delays {expr {$delay * 1e12}}] [llength [dict get $samples slow]]]

# Bring early leaves up to their group
# The tree builder left up to 116 ps between the leaves of one group on run H's placement, mostly between gated and
# free branches. Each leaf's flops are averaged at both corners, and a leaf that arrives ahead of its group's latest
# leaf gets the BUFx12 stages in front of its driver that leave it closest at both. The groups are balanced after this.
set leaves [dict create]
set leaf_roots [dict create]
dict for {inst entry} [flop_arrivals $block] {
    lassign $entry net root arrivals
    if {$root eq "" || ![dict exists $arrivals core_clk fast]} continue
    dict lappend leaves $net [list [dict get $arrivals core_clk slow] [dict get $arrivals core_clk fast]]
    dict set leaf_roots $net $root
}
set groups [dict create]
dict for {net arrivals} $leaves {
    set means [lmap corner {0 1} {expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair $corner}]] / [llength $arrivals]}}]
    dict lappend groups [[dict get $leaf_roots $net] getName] [list $net [[driver_of $net] getInst] $means]
}
set added 0
set index 0
dict for {root entries} $groups {
    set latest [lmap corner {0 1} {tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2 $corner}]}]
    set moved 0
    foreach entry $entries {
        lassign $entry net driver means
        set stages [balance_stages [lmap target $latest mean $means {expr {$target - $mean}}] $delays]
        if {$stages < 1} continue
        set master [[$driver getMaster] getName]
        delay_pin [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] $stages leaf_$index
        incr index
        incr added $stages
        incr moved
    }
    puts [format "cts: leaves of %s delayed to %.1f ps, %d of them" $root [expr {[lindex $latest 0] * 1e12}] $moved]
}
puts "cts: $added leaf delay buffers added"
detailed_placement
estimate_parasitics -placement

# Find the clock muxes by their shift clock
set muxes {}
set shift_pins {}
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend ports [source_port [$iterm getNet]] $iterm
        }
    }
    if {"ring_clk" in $ports} {
        dict set muxes ring $inst
        continue
    }
    foreach {port iterm} $ports {
        if {[regexp {^shift_clk([0-3])$} $port -> group]} {
            dict set muxes $group $inst
            dict set shift_pins $group $iterm
        }
    }
}

# Balance the group trees in both modes and the ring tree to group 0
# Functional paths and port registers span groups, so each early group tree gets BUFx12 stages at its mux output, which
# delay it in both modes. Each shift clock reaches its mux by its own route, which made the groups differ by up to
# 133 ps at FF in shift mode in run I, so each early shift clock then gets stages at its own mux input, after the mux
# output stages are counted. The shift clocks keep their stagger, since each arrival counts from its own edge. The
# ring flops shift in group 0's chains on shift_clk0, and their own tree is far shorter than the core trees, which
# made every chain step from a ring flop to a core flop a hold miss, so the ring tree is delayed to group 0.
# A stage at a mux output can add almost nothing, since it also takes the wire off the weak mux, so the stages are
# counted again on the new tree until no group, shift clock or ring tree is more than half a stage early.
proc latest {means} {
    return [lmap corner {0 1} {tcl::mathfunc::max {*}[lmap {group pair} $means {lindex $pair $corner}]}]
}

for {set round 0} {$round < 4} {incr round} {
    set flops [flop_arrivals $block]
    set core_means {}
    set shift_means {}
    foreach group {0 1 2 3} {
        dict set core_means $group [mean_arrival $flops [dict get $muxes $group] core_clk]
        dict set shift_means $group [mean_arrival $flops [dict get $muxes $group] shift_clk$group]
    }
    set ring_mean [mean_arrival $flops [dict get $muxes ring] shift_clk0]

    # Count stages for the mux outputs, then for the shift inputs with those counted
    # The targets are the latest group's means in the first round, and later rounds only correct toward them, so that
    # a group that overshoots by part of a stage does not make the others chase it.
    if {!$round} {
        set core_latest [latest $core_means]
    }
    set core_stages {}
    foreach group {0 1 2 3} {
        set gaps [lmap target $core_latest mean [dict get $core_means $group] {expr {$target - $mean}}]
        dict set core_stages $group [balance_stages $gaps $delays]
        dict set shift_means $group [lmap mean [dict get $shift_means $group] delay $delays {
            expr {$mean + [dict get $core_stages $group] * $delay}
        }]
    }
    if {!$round} {
        set shift_latest [latest $shift_means]
    }
    set shift_stages {}
    foreach group {0 1 2 3} {
        set gaps [lmap target $shift_latest mean [dict get $shift_means $group] {expr {$target - $mean}}]
        dict set shift_stages $group [balance_stages $gaps $delays]
    }
    set group0 [lmap mean [dict get $shift_means 0] delay $delays {expr {$mean + [dict get $shift_stages 0] * $delay}}]
    set ring_gaps [lmap target $group0 mean $ring_mean {expr {$target - $mean}}]
    set ring_stages [balance_stages $ring_gaps $delays]
    set total [expr {[tcl::mathop::+ {*}[dict values $core_stages] {*}[dict values $shift_stages]] + $ring_stages}]
    if {!$total} break

    foreach group {0 1 2 3} {
        delay_tree [dict get $muxes $group] [dict get $core_stages $group] group${group}_$round
        delay_pin [dict get $shift_pins $group] [dict get $shift_stages $group] shift${group}_$round
        puts [format "cts: round %d, group %d %.0f and %.0f ps early at the slow and fast corners, %d delay buffers added" \
            $round $group {*}[lmap target $core_latest mean [dict get $core_means $group] {expr {($target - $mean) * 1e12}}] \
            [dict get $core_stages $group]]
        puts [format "cts: round %d, shift_clk%d %.0f and %.0f ps early in shift mode, %d delay buffers added" $round $group \
            {*}[lmap target $shift_latest mean [dict get $shift_means $group] {expr {($target - $mean) * 1e12}}] \
            [dict get $shift_stages $group]]
    }
    delay_tree [dict get $muxes ring] $ring_stages ring_$round
    puts [format "cts: round %d, ring tree %.0f and %.0f ps early against group 0, %d delay buffers added" $round \
        {*}[lmap gap $ring_gaps {expr {$gap * 1e12}}] $ring_stages]
    detailed_placement
    estimate_parasitics -placement
}

# Hang each SRAM on its own buffer at the latency of the flops it talks to
# The SRAM is clocked after the leaf and group delays are in place, so that it keeps time with its address, data and
# output registers. Its buffer is fed from a tree net that arrives early enough, chosen for its distance and its
# lead at 1 ps per um, and BUFx12 stages make up what is left. A short feed keeps the macro's latency close under
# either wire estimate. Nets that clock flops directly are left alone, so that no leaf gets the extra wire.

# Find the nearest net whose arrival plus the buffer's own delay stays below the target
proc feeding_net {root_name target x y buffer_delay} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    set best_score 1e30
    set best_distance 0
    foreach net [ungated_nets [$block findNet $root_name]] {
        if {[driver_of $net] eq ""} continue
        set clocks_flops 0
        foreach iterm [loads_of $net] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set clocks_flops 1
                break
            }
        }
        if {$clocks_flops} continue
        set arrivals [net_arrival $net]
        if {![dict exists $arrivals core_clk slow]} continue
        set early [expr {$target - [dict get $arrivals core_clk slow] - $buffer_delay}]
        if {$early < 0} continue
        set separation [driver_distance $net $x $y]
        set score [expr {$early + $separation / double($dbu) * 1e-12}]
        if {$score < $best_score} {
            set best $net
            set best_score $score
            set best_distance $separation
        }
    }
    if {$best eq ""} {
        utl::error FLW 70 "cts: no tree net under $root_name arrives early enough"
    }
    return [list $best [expr {$best_distance / double($dbu)}]]
}

set flops [flop_arrivals $block]
set sram_feeds {}
dict for {name root_name} $::sram_clock_roots {
    sta::worst_slack_cmd max
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Average the flops on both sides of the macro
    set macro [get_cells [string map {\\ ""} $name]]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set talking {}
    set cells [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
        [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
    foreach cell $cells {
        set flop [sta::sta_to_db_inst $cell]
        if {[dict exists $flops $flop]} {
            set arrivals [lindex [dict get $flops $flop] 2]
            if {[dict exists $arrivals core_clk slow]} {
                dict set talking $flop [dict get $arrivals core_clk]
            }
        }
    }
    if {![dict size $talking]} {
        utl::error FLW 60 "cts: no flop found that talks to $name"
    }
    set target [lmap corner {slow fast} {
        expr {[tcl::mathop::+ {*}[lmap times [dict values $talking] {dict get $times $corner}]] / [dict size $talking]}
    }]

    lassign [feeding_net $root_name [lindex $target 0] $x $y [lindex $delays 0]] source separation
    set buffer [odb::dbInst_create $block $::buffer_master "clkbuf_sram_[$inst getId]"]
    set side [expr {$x > [[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2 ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_[$inst getId]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    dict set sram_feeds $name [list $buffer $target [dict size $talking] $root_name $x $y]
}
estimate_parasitics -placement

# Feed a late SRAM again from an earlier net
# The wire to the buffer and the macro's clock pin add to the buffer's delay, so a macro that arrives more than half
# a stage late is fed again, with the delay it actually took from its feeding net.
sta::worst_slack_cmd max
dict for {name feed} $sram_feeds {
    lassign $feed buffer target talkers root_name x y
    set arrival [dict get [pin_arrivals "$name/clk"] core_clk slow]
    if {$arrival - [lindex $target 0] <= [lindex $delays 0] / 2} continue
    set taken [expr {$arrival - [dict get [net_arrival [[$buffer findITerm A] getNet]] core_clk slow]}]
    lassign [feeding_net $root_name [lindex $target 0] $x $y $taken] source separation
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
}
estimate_parasitics -placement

# Make up the rest with BUFx12 stages in front of each SRAM buffer
sta::worst_slack_cmd max
dict for {name feed} $sram_feeds {
    lassign $feed buffer target talkers root_name x y
    set source [[$buffer findITerm A] getNet]
    set arrival [dict get [pin_arrivals "$name/clk"] core_clk]
    set gaps [lmap time $target corner {slow fast} {expr {$time - [dict get $arrival $corner]}}]
    set stages [balance_stages $gaps $delays]
    delay_pin [$buffer findITerm A] $stages sram_[[$block findInst $name] getId]
    puts [format "cts: %s fed from %s, %.1f um from its clock pin, %.0f ps ahead of its %d flops, %d delay buffers added" \
        $name [$source getName] [expr {[driver_distance $source $x $y] / double($dbu)}] [expr {[lindex $gaps 0] * 1e12}] \
        $talkers $stages]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Trim leaves by the threshold voltage of their buffers
# A BUFx12 stage is about 23 ps at SS, so the leaf balance leaves every leaf up to half a stage from its target, and
# the stages differ between corners. That left 32 ps of skew in group 0 of run M under the M5 estimate. The RVT and
# SLVT BUFx12 have the LVT cell's footprint and pins and move one stage by a few ps, so each leaf's delay buffers and
# its driver are swapped toward the mean latency of their tree at both corners. A buffer whose net also feeds an SRAM
# buffer, and every buffer above it, keeps its cell, so that the macro keeps its latency.
set vt_masters [dict create]
foreach vt {R SL} {
    dict set vt_masters $vt [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
}

# Find the buffers that clock only one leaf, from its driver up its delay chain
# A leaf may also carry the tree builder's dummy loads, which drive nothing.
proc leaf_buffers {net} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                return {}
            }
        }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    set inst [$driver getInst]
    set found {}
    if {[$inst getMaster] eq $::buffer_master} {
        lappend found $inst
        set input [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm CLK] getNet]
    } else {
        return {}
    }
    while {[llength [loads_of $input]] == 1} {
        set driver [driver_of $input]
        if {$driver eq "" || [[$driver getInst] getMaster] ne $::buffer_master} break
        set inst [$driver getInst]
        set found [linsert $found 0 $inst]
        set input [[$inst findITerm A] getNet]
    }
    return $found
}

# Mean stage delay of a set of buffers at both corners, as {slow fast}
proc stage_delays {buffers} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {slow 0.0 fast 0.0}
    foreach inst $buffers {
        set input [pin_arrivals "[$inst getName]/A"]
        set output [pin_arrivals "[$inst getName]/Y"]
        foreach corner {slow fast} {
            dict set sums $corner [expr {[dict get $sums $corner] + [dict get $output core_clk $corner] - [dict get $input core_clk $corner]}]
        }
    }
    return [lmap corner {slow fast} {expr {[dict get $sums $corner] / [llength $buffers]}}]
}

# Measure the change of one stage for each cell on leaf delay buffers
set sample {}
foreach inst [$block getInsts] {
    if {[llength $sample] >= 100} break
    if {[$inst getMaster] eq $::buffer_master && [string match clkbuf_leaf_*_delay_* [$inst getName]]} {
        lappend sample $inst
    }
}
set lvt_delays [stage_delays $sample]
set vt_steps [dict create]
dict for {vt master} $vt_masters {
    foreach inst $sample {
        $inst swapMaster $master
    }
    dict set vt_steps $vt [lmap delay [stage_delays $sample] base $lvt_delays {expr {$delay - $base}}]
    puts [format "cts: a swap to the %s BUFx12 moves a stage by %+.1f ps at the slow corner and %+.1f ps at the fast corner" $vt \
        {*}[lmap step [dict get $vt_steps $vt] {expr {$step * 1e12}}]]
}
foreach inst $sample {
    $inst swapMaster $::buffer_master
}
estimate_parasitics -placement

# Mean latency of each leaf and of its tree, as {slow fast}
proc leaf_means {block} {
    set leaves [dict create]
    set trees [dict create]
    dict for {inst entry} [flop_arrivals $block] {
        lassign $entry net root arrivals
        if {$root eq ""} continue
        set clock [lindex [lsearch -all -inline -regexp [dict keys $arrivals] {^(core|ring)_clk$}] 0]
        if {$clock eq "" || ![dict exists $arrivals $clock fast]} continue
        set times [lmap corner {slow fast} {dict get $arrivals $clock $corner}]
        dict lappend leaves $net $times
        dict lappend trees [$root getName] $net $times
    }
    set means [dict create]
    dict for {net times} $leaves {
        dict set means $net [lmap corner {0 1} {expr {[tcl::mathop::+ {*}[lmap pair $times {lindex $pair $corner}]] / [llength $times]}}]
    }
    set targets [dict create]
    dict for {root entries} $trees {
        set sums {0.0 0.0}
        set count 0
        foreach {net times} $entries {
            set sums [lmap sum $sums time $times {expr {$sum + $time}}]
            incr count
        }
        dict set targets $root [list [lmap sum $sums {expr {$sum / $count}}] [lsort -unique [lmap {net times} $entries {set net}]]]
    }
    return [list $means $targets]
}

# Spread of leaf means at the slow corner, in ps, for each tree
proc leaf_spread {means targets} {
    set spreads [dict create]
    dict for {root entry} $targets {
        set slow [lmap net [lindex $entry 1] {lindex [dict get $means $net] 0}]
        dict set spreads $root [expr {([tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]) * 1e12}]
    }
    return $spreads
}

# Choose the swaps that leave the smaller worst residual over both corners
lassign [leaf_means $block] means targets
set spreads_before [leaf_spread $means $targets]
set swaps {R 0 SL 0}
dict for {root entry} $targets {
    lassign $entry target nets
    foreach net $nets {
        set buffers [leaf_buffers $net]
        set gaps [lmap goal $target mean [dict get $means $net] {expr {$goal - $mean}}]
        set best {0 0}
        set best_residual [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
        for {set slower 0} {$slower <= [llength $buffers]} {incr slower} {
            for {set faster 0} {$slower + $faster <= [llength $buffers]} {incr faster} {
                set residual 0.0
                foreach gap $gaps up [dict get $vt_steps R] down [dict get $vt_steps SL] {
                    set residual [expr {max($residual, abs($gap - $slower * $up - $faster * $down))}]
                }
                if {$residual < $best_residual - 1e-13} {
                    set best [list $slower $faster]
                    set best_residual $residual
                }
            }
        }
        lassign $best slower faster
        foreach inst [lrange $buffers 0 [expr {$slower - 1}]] {
            $inst swapMaster [dict get $vt_masters R]
        }
        foreach inst [lrange $buffers $slower [expr {$slower + $faster - 1}]] {
            $inst swapMaster [dict get $vt_masters SL]
        }
        dict incr swaps R $slower
        dict incr swaps SL $faster
    }
}
estimate_parasitics -placement
lassign [leaf_means $block] means targets
dict for {root spread} [leaf_spread $means $targets] {
    puts [format "cts: leaves of %s spread over %.1f ps at the slow corner, %.1f before the trim" $root $spread \
        [dict get $spreads_before $root]]
}
puts "cts: [dict get $swaps R] leaf buffers swapped to RVT and [dict get $swaps SL] to SLVT"

# Report the balance before repair
set flops [flop_arrivals $block]
foreach group {0 1 2 3} {
    puts [format "cts: group %d mean latency %.1f and %.1f ps in core_clk, %.1f and %.1f ps in shift_clk%d" $group \
        {*}[lmap time [mean_arrival $flops [dict get $muxes $group] core_clk] {expr {$time * 1e12}}] \
        {*}[lmap time [mean_arrival $flops [dict get $muxes $group] shift_clk$group] {expr {$time * 1e12}}] $group]
}
puts [format "cts: ring mean latency %.1f and %.1f ps in shift_clk0" \
    {*}[lmap time [mean_arrival $flops [dict get $muxes ring] shift_clk0] {expr {$time * 1e12}}]]
sta::worst_slack_cmd max
dict for {name feed} $sram_feeds {
    lassign $feed buffer target
    set arrival [dict get [pin_arrivals "$name/clk"] core_clk]
    puts [format "cts: %s clocked %.1f and %.1f ps after its flops at the slow and fast corners" $name \
        {*}[lmap time $target corner {slow fast} {expr {([dict get $arrival $corner] - $time) * 1e12}}]]
}
report_clock_skew
report_clock_skew -corner fast

# Leaf loads
# The largest leaves show where the tree is overloaded before repair adds to it.
set leaf_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set count 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    if {$count} {
        lappend leaf_loads [list $count [$net getName]]
    }
}
set leaf_loads [lsort -integer -decreasing -index 0 $leaf_loads]
puts "cts: [llength $leaf_loads] leaf nets, largest: [lrange $leaf_loads 0 4]"
