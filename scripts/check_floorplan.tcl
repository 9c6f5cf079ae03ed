# Rampion-CTX floorplan check

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting CHECK_DATABASE build/flow/results/asap7/rampion_ctx/base/3_place.odb]
set outline [setting CHECK_OUTLINE build/flow/outline.sh]
set config [setting CHECK_CONFIG flow/config.mk]
set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "check: MISS $text"
}

proc pass {text} {
    puts "check: ok   $text"
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

foreach path [list $database $outline $config] {
    if {$path eq "" || ![file readable $path]} {
        puts "check: cannot read '$path'"
        puts "check: FAIL"
        exit 2
    }
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the start
set synth_cells ""
set file [open $outline]
foreach line [split [read $file] \n] {
    regexp {FLOW_CELL_AREA=([0-9.]+)} $line -> synth_cells
}
close $file
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$synth_cells eq ""} {
    miss "no synthesized cell area in $outline"
} else {
    set start [expr {100 * ($synth_cells + $macro_area) / $core_area}]
    set text [format "start utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $start $synth_cells $macro_area $core_area]
    # Hold the start utilization between 51% and 54%. The outline was fixed at RTL freeze for 52%, and the cells
    # that later RTL mends add raise the start utilization on that outline.
    if {$start >= 51.0 && $start <= 54.0} { pass $text } else { miss "$text, expected 51% to 54% on the outline fixed at RTL freeze for 52%" }
}
puts [format "check: placed utilization %.1f%% with %.0f um2 of cells" [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area]
set aspect [expr {double([$core dy]) / [$core dx]}]
if {[near $aspect 1.4 0.01]} { pass [format "core aspect %.3f" $aspect] } else { miss [format "core aspect %.3f, expected 1.4" $aspect] }

# Macros
proc macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "[llength $found] macros match $pattern"
        return ""
    }
    return [lindex $found 0]
}

# A macro's pins face east when its clock pin lies right of its centre.
proc pins_face {inst} {
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    return [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax] ? "east" : "west"}]
}

set macros {}
foreach name {store_c0_h0 store_c1_h0 store_c2_h0 store_c3_h0 store_c0_h1 store_c1_h1 store_c2_h1 store_c3_h1 tag_a0 tag_a1 tag_b0 tag_b1} {
    set inst [macro *$name*]
    if {$inst eq ""} continue
    dict set macros $name $inst
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % round(0.001 * $dbu)} {
            miss "$name is off the manufacturing grid"
        }
    }
    if {([$box yMin] - [$core yMin]) % round(0.27 * $dbu)} {
        miss "$name is not on a row boundary"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    set facing [expr {[string match *c0_* $name] || [string match *c2_* $name] || $name in {tag_a0 tag_b0} ? "east" : "west"}]
    if {[pins_face $inst] ne $facing} {
        miss "$name pins face [pins_face $inst], expected $facing"
    }
}
if {[dict size $macros] == 12} {
    set upper [[dict get $macros store_c0_h0] getBBox]
    set lower [[dict get $macros store_c0_h1] getBBox]
    for {set column 0} {$column < 4} {incr column} {
        foreach half {h0 h1} reference [list $upper $lower] {
            set box [[dict get $macros store_c${column}_$half] getBBox]
            if {[$box yMin] != [$reference yMin]} {
                miss "store_c${column}_$half is not in the row of store_c0_$half"
            }
        }
    }
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {[near $channel 24 0.6]} { pass "row channel $channel um" } else { miss "row channel $channel um, expected 24" }
    set west [um [expr {[$upper xMin] - [$core xMin]}]]
    if {[near $west 14 0.6]} { pass "west strip $west um" } else { miss "west strip $west um, expected 14" }
    foreach {left right} {store_c0_h0 store_c1_h0 store_c2_h0 store_c3_h0 store_c0_h1 store_c1_h1 store_c2_h1 store_c3_h1 tag_a0 tag_a1 tag_b0 tag_b1} {
        set gap [um [expr {[[[dict get $macros $right] getBBox] xMin] - [[[dict get $macros $left] getBBox] xMax]}]]
        if {[near $gap 10 0.2]} { pass "pin channel $left to $right $gap um" } else { miss "pin channel $left to $right $gap um, expected 10" }
    }
    foreach {strip edge} [list north [um [expr {[$core yMax] - [$upper yMax]}]] south [um [expr {[$lower yMin] - [$core yMin]}]]] {
        if {$edge >= 20} { pass "$strip strip $edge um" } else { miss "$strip strip $edge um, under 20" }
    }
    set tag_top [[[dict get $macros tag_a0] getBBox] yMax]
    set east_of_stores [[[dict get $macros store_c3_h0] getBBox] xMax]
    foreach name {tag_a0 tag_a1 tag_b0 tag_b1} {
        set box [[dict get $macros $name] getBBox]
        if {[$box yMax] != $tag_top || [$box xMin] < $east_of_stores} {
            miss "$name is not in the tag row east of the stores"
        }
    }
    if {[near [um [expr {$tag_top - [$upper yMax]}]] 0 1.1]} { pass "tag row at the top of the east region" } else { miss "tag row top is off the upper row top" }
}

# Keep-outs
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= [$box xMin] - $dbu && [$keepout yMin] <= [$box yMin] - $dbu \
            && [$keepout xMax] >= [$box xMax] + $dbu && [$keepout yMax] >= [$box yMax] + $dbu} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "[$inst getName] has no keep-out of 1 um or more"
    }
}
pass "keep-outs checked on [dict size $macros] macros"

# Pins
set edges {
    north {M5 M7} {lkp_* rsp_* upd_*}
    south {M5 M7} {host_* dbl_* ring_* *_clk* *_rst_n test_mode scan_*}
    west {M4 M6} {ptb_in_*}
    east {M4 M6} {ptb_out_*}
}
set pin_misses 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {edge layers patterns} $edges {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
                set allowed $layers
            }
        }
    }
    set pins [$bterm getBPins]
    if {$expected eq "" || ![llength $pins]} {
        miss "port $name has no edge or no pin"
        incr pin_misses
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set on [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
            if {![dict get $on $expected] || $layer ni $allowed} {
                miss "port $name is on $layer away from the $expected edge"
                incr pin_misses
            }
        }
    }
}
if {!$pin_misses} { pass "every port on its edge and layer" }

# Routing layers
set file [open $config]
set settings [read $file]
close $file
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer] && $top_layer eq "M7"} {
    pass "routing layers end at M7"
} else {
    miss "MAX_ROUTING_LAYER is not M7 in $config"
}
if {[regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> bottom_layer] && $bottom_layer ne "M2"} {
    miss "MIN_ROUTING_LAYER is $bottom_layer"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
            incr high_wires
        }
    }
}
if {$high_wires} { miss "$high_wires signal wires above M7" }

# Scan chains
# Follow each chain from its scan_in port through SI and QN, and through any buffers that repair put on the way.
proc next_in_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

set stitched 0
set lengths {}
set chain_misses 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set found [next_in_chain $net 0]
        if {![llength $found]} {
            break
        }
        lassign $found kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        set last $object
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$length} {
        incr stitched
        lappend lengths $length
        if {$end ne "scan_out\[$chain\]"} {
            miss "chain $chain ends after $length flops at '$end'"
            incr chain_misses
        }
        if {[string match *sync_stage0* [$last getName]]} {
            miss "chain $chain ends on the first stage of a synchronizer"
            incr chain_misses
        }
    }
}
if {$stitched == 0} {
    puts "check: scan chains not stitched in this database"
} elseif {$stitched != 16} {
    miss "$stitched of 16 chains stitched"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chain lengths differ: $lengths"
} elseif {!$chain_misses} {
    pass "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# Region densities
if {[dict size $macros] == 12} {
    set core_left [$core xMin]
    set core_right [$core xMax]
    set core_bottom [$core yMin]
    set core_top [$core yMax]
    set c0 [[dict get $macros store_c0_h0] getBBox]
    set c1 [[dict get $macros store_c1_h0] getBBox]
    set c2 [[dict get $macros store_c2_h0] getBBox]
    set c3 [[dict get $macros store_c3_h0] getBBox]
    set regions [list \
        "north strip" [list $core_left [$upper yMax] $core_right $core_top] \
        "south strip" [list $core_left $core_bottom $core_right [$lower yMin]] \
        "west strip" [list $core_left [$lower yMin] [$c0 xMin] [$upper yMax]] \
        "row channel" [list [$c0 xMin] [$lower yMax] [$c3 xMax] [$upper yMin]] \
        "pin channel 0-1" [list [$c0 xMax] [$lower yMin] [$c1 xMin] [$upper yMax]] \
        "pin channel 2-3" [list [$c2 xMax] [$lower yMin] [$c3 xMin] [$upper yMax]] \
        "east upper" [list [$c3 xMax] [$upper yMin] $core_right [$upper yMax]] \
        "east lower" [list [$c3 xMax] [$lower yMin] $core_right [$lower yMax]]]
    foreach {name region} $regions {
        lassign $region left bottom right top
        set rows 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
            set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
            if {$width > 0 && $height > 0} {
                set rows [expr {$rows + double($width) * $height}]
            }
        }
        set cells 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
            set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
            if {$width > 0 && $height > 0} {
                set cells [expr {$cells + double($width) * $height}]
            }
        }
        set density [expr {$rows > 0 ? 100 * $cells / $rows : 0}]
        set text [format "%-16s density %5.1f%% of %7.0f um2 of rows" $name $density [expr {$rows / $dbu / $dbu}]]
        if {$density < 60 || [string match east* $name]} { pass $text } else { miss "$text, over 60%" }
    }
}

# Check that no macro overlaps another
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
set overlaps 0
for {set i 0} {$i < [llength $blocks]} {incr i} {
    set first [[lindex $blocks $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
        set second [[lindex $blocks $j] getBBox]
        if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] &&
            [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
            miss "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
            incr overlaps
        }
    }
}
if {!$overlaps} { pass "no macro overlaps another" }

# Check every supply pin and both grids
# After global placement the cells stand between rows, and the buffers that placement adds join the supplies only when
# they are legalized. On such a database (CHECK_STAGE=global) the supply pins of macros and fixed cells are checked,
# and the grids with the movable cells left out.
set stage [setting CHECK_STAGE legal]
set open_supplies 0
set checked_supplies 0
foreach inst [$block getInsts] {
    if {$stage eq "global" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        incr checked_supplies
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_supplies
            if {$open_supplies <= 5} {
                miss "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open_supplies} {
    miss "$open_supplies of $checked_supplies supply pins are not on their net"
} elseif {$checked_supplies == 0} {
    miss "no supply pin found to check"
} else {
    pass "$checked_supplies supply pins on their nets ($stage placement)"
}
set grid_options [expr {$stage eq "global" ? "-floorplanning" : ""}]
foreach rail {VDD VSS} {
    if {[catch {check_power_grid -net $rail {*}$grid_options} message]} {
        miss "$rail grid: $message"
    } else {
        pass "$rail grid is connected ($stage placement)"
    }
}

if {$misses} {
    puts "check: FAIL with $misses misses"
    exit 1
}
puts "check: PASS"
exit 0
