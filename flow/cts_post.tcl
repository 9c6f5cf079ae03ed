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
        set leaf 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set leaf 1
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$leaf && ![gated $net]} {
            lappend leaves $net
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
    foreach net [leaf_nets [$block findNet $root_name]] {
        set distance [driver_distance $net $x $y]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 60 "cts: no leaf clock net under $root_name for $name"
    }
    set source $best
    foreach iterm [$best getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set source [[[$iterm getInst] findITerm A] getNet]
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
    puts [format "cts: %s on its own buffer from %s, %.1f um from the leaf driver" $name [$source getName] [expr {$best_distance / double($dbu)}]]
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
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "" || [[$driver getInst] getName] ne $mux_name} continue
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrival $clock]} continue
        set times [dict get $arrival $clock]
        set total [expr {$total + ([dict exists $times slow] ? [dict get $times slow] : [lindex $times 1])}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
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

# Delay the ring tree to the group 0 tree
# In shift mode the ring flops share the group 0 chains on shift_clk0, but their own tree is about 300 ps shorter than the core trees, which made every chain step from a ring flop to a core flop a hold miss. A chain of BUFx12 at the ring mux output closes that gap.
sta::worst_slack_cmd max
set ring_mux ""
set core_mux ""
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend ports [source_port [$iterm getNet]]
        }
    }
    if {"ring_clk" in $ports} {
        set ring_mux $inst
    } elseif {"shift_clk0" in $ports} {
        set core_mux $inst
    }
}
set gap [expr {[mean_latency [$core_mux getName] shift_clk0] - [mean_latency [$ring_mux getName] shift_clk0]}]
set stages [expr {max(0, int(round($gap / 23e-12)))}]
set tree [[$ring_mux findITerm Y] getNet]
set loads [lsearch -all -inline -not -exact [$tree getITerms] [$ring_mux findITerm Y]]
set location [$ring_mux getLocation]
for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $block $buffer_master "clkbuf_ring_delay_$stage"]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    set next [odb::dbNet_create $block "clknet_ring_delay_$stage"]
    $next setSigType CLOCK
    [$delay findITerm A] connect $tree
    [$delay findITerm Y] connect $next
    set tree $next
}
foreach iterm $loads {
    $iterm connect $tree
}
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
