# Rampion-CTX clock tree completion
# The SRAM clock pins go back on the flop tree and the ring tree is delayed to group 0. Timing repair is the next stage (flow/cts_repair.tcl), so that the tree is saved first.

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

proc gated {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [string match ICG* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

# Collect the ungated nets of a tree that drive flop clock pins
# The walk stops at clock gates, because a macro behind a gate would lose its clock whenever the gate is closed.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf ""
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set leaf flop
            } elseif {[string match ICG* $master] && $leaf eq ""} {
                set leaf gate
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$leaf ne "" && ![gated $net]} {
            lappend leaves [list $net $leaf]
        }
    }
    return $leaves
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

# Stitch the chains again by leaf
# The chains were cut by location before the tree existed, so a chain step could join two flops on distant leaves and
# carry their skew as a hold miss in both modes. Each group's flops are now ordered leaf by leaf, the leaves along a
# serpentine of 20 um bands over the group, and cut again into four chains of equal length.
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

    # Cut and connect four chains
    set count [llength $sequence]
    set new_chains {}
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $group + $index}]
        set flops [lrange $sequence [expr {($index * $count) / 4}] [expr {(($index + 1) * $count) / 4 - 1}]]
        if {[string match *sync_stage0* [[lindex $flops end] getName]]} {
            set swap [lsearch -not [lmap inst $flops {string match *sync_stage0* [$inst getName]}] 1]
            set last [lindex $flops end]
            lset flops end [lindex $flops $swap]
            lset flops $swap $last
        }
        [[lindex $flops 0] findITerm SI] connect [dict get $in_nets $chain]
        for {set position 1} {$position < [llength $flops]} {incr position} {
            [[lindex $flops $position] findITerm SI] connect [[[lindex $flops [expr {$position - 1}]] findITerm QN] getNet]
        }
        set out_pin [[dict get $out_buffers $chain] findITerm A]
        $out_pin disconnect
        $out_pin connect [[[lindex $flops end] findITerm QN] getNet]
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

# Hang each SRAM on its own buffer beside the nearest leaf of its group's tree
# A macro clock pin loads a leaf like thirty flops, so it gets its own buffer fed from the leaf's parent net. The macro then sees about the leaf latency without slowing the flops on that leaf.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
dict for {name root_name} $::sram_clock_roots {
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf [leaf_nets [$block findNet $root_name]] {
        lassign $leaf net kind
        set distance [driver_distance $net $x $y]
        if {$distance < $best_distance} {
            set best $net
            set best_kind $kind
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 60 "cts: no leaf clock net under $root_name for $name"
    }

    # Feed the buffer from the leaf's parent, or from a net that feeds clock gates
    # A net that feeds only clock gates arrives about a gate and a buffer ahead of the flops below them, so the
    # macro's buffer hangs on that net itself. Near the store rows nearly every flop is gated.
    set source $best
    if {$best_kind eq "flop"} {
        foreach iterm [$best getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set source [[[$iterm getInst] findITerm A] getNet]
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_[$inst getId]"]
    set side [expr {$x > [[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2 ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_[$inst getId]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    puts [format "cts: %s on its own buffer from %s (%s leaf), %.1f um from the leaf driver" $name [$source getName] $best_kind [expr {$best_distance / double($dbu)}]]
}
detailed_placement
global_connect

# Time against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(FLOW_REPO)/flow/rampion_ctx.sdc
estimate_parasitics -placement

# Measure the mean latency of the ungated flops under a clock mux
proc mean_latency {mux_name clock} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        while {$driver ne ""} {
            set master [[[$driver getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            } elseif {[string match ICG* $master]} {
                set driver [driver_of [[[$driver getInst] findITerm CLK] getNet]]
            } else {
                break
            }
        }
        if {$driver eq "" || [[$driver getInst] getName] ne $mux_name} continue
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrival $clock]} continue
        set times [dict get $arrival $clock]
        set total [expr {$total + ([dict exists $times slow] ? [dict get $times slow] : [lindex $times 1])}]
        incr count
    }
    if {!$count} {
        utl::error FLW 68 "cts: no flop under $mux_name has a $clock arrival"
    }
    return [expr {$total / $count}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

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

set ::buffer_master $buffer_master

# Bring early leaves up to their group
# The tree builder left up to 116 ps between the leaves of one group on run H's placement, mostly between gated and
# free branches. Each leaf's flops are averaged at the slow corner, and a leaf that arrives more than a BUFx12 stage
# ahead of its group's latest leaf gets BUFx12 stages in front of its driver. The groups are balanced after this.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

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
        set driver [leaf_driver [[$inst findITerm $pin] getNet]]
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
    }
}

sta::worst_slack_cmd max
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals core_clk]} continue
    set times [dict get $arrivals core_clk]
    dict lappend leaves $net [expr {[dict exists $times slow] ? [dict get $times slow] : [lindex $times 1]}]
}
set groups [dict create]
dict for {net arrivals} $leaves {
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    set root [tree_root $driver]
    if {$root eq ""} continue
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    dict lappend groups [$root getName] [list $net $driver [expr {$sum / [llength $arrivals]}]]
}
set stage 23e-12
set added 0
set index 0
dict for {root entries} $groups {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set moved 0
    foreach entry $entries {
        lassign $entry net driver mean
        set stages [expr {int(($latest - $mean) / $stage)}]
        if {$stages < 1} continue
        set master [[$driver getMaster] getName]
        set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set source [$input getNet]
        set location [$driver getLocation]
        for {set count 0} {$count < $stages} {incr count} {
            set buffer [odb::dbInst_create $block $::buffer_master "clkbuf_leaf_delay_$index"]
            set next [odb::dbNet_create $block "clknet_leaf_delay_$index"]
            incr index
            $next setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $next
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            set source $next
        }
        $input disconnect
        $input connect $source
        incr added $stages
        incr moved
    }
    puts [format "cts: leaves of %s delayed to %.1f ps, %d of them" $root [expr {$latest * 1e12}] $moved]
}
puts "cts: $added leaf delay buffers added"
detailed_placement
estimate_parasitics -placement

# Find the clock muxes by their shift clock
sta::worst_slack_cmd max
set muxes {}
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend ports [source_port [$iterm getNet]]
        }
    }
    if {"ring_clk" in $ports} {
        dict set muxes ring $inst
        continue
    }
    foreach port $ports {
        if {[regexp {^shift_clk([0-3])$} $port -> group]} {
            dict set muxes $group $inst
        }
    }
}

# Put a chain of delay buffers between a mux and its tree
proc delay_tree {mux stages name} {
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

# Balance the four group trees
# Each mux gets a tree of its own, and the trees differ in depth with their regions. Functional paths and port
# registers span groups, so each early tree is delayed to the latest by BUFx12 stages of about 23 ps at its mux.
set means {}
foreach group {0 1 2 3} {
    dict set means $group [mean_latency [[dict get $muxes $group] getName] core_clk]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach group {0 1 2 3} {
    set gap [expr {$latest - [dict get $means $group]}]
    set stages [expr {max(0, int(round($gap / 23e-12)))}]
    delay_tree [dict get $muxes $group] $stages group$group
    puts [format "cts: group %d tree %.0f ps ahead of the latest, %d delay buffers added" $group [expr {$gap * 1e12}] $stages]
}
detailed_placement
estimate_parasitics -placement

# Delay the ring tree to the group 0 tree
# In shift mode the ring flops share the group 0 chains on shift_clk0, and their own tree is far shorter than the core
# trees, which made every chain step from a ring flop to a core flop a hold miss.
set ring_mux [dict get $muxes ring]
set gap [expr {[mean_latency [[dict get $muxes 0] getName] shift_clk0] - [mean_latency [$ring_mux getName] shift_clk0]}]
set stages [expr {max(0, int(round($gap / 23e-12)))}]
delay_tree $ring_mux $stages ring
puts [format "cts: ring tree %.0f ps ahead of group 0, %d delay buffers added" [expr {$gap * 1e12}] $stages]
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew
report_clock_skew -corner fast

# Leaf loads
# The largest leaves show where the tree is overloaded before repair adds to it.
set leaf_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaf_loads [list $flops [$net getName]]
    }
}
set leaf_loads [lsort -integer -decreasing -index 0 $leaf_loads]
puts "cts: [llength $leaf_loads] leaf nets, largest: [lrange $leaf_loads 0 4]"
