# Rampion-CTX post-route ECO

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Report the time and memory of each step
set step_start [clock seconds]
proc step_done {name} {
    global step_start
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak
    close $status
    puts [format "eco: %s took %d s, peak memory so far %.1f GB" $name [expr {[clock seconds] - $step_start}] \
        [expr {$peak / 1048576.0}]]
    set step_start [clock seconds]
}

# Read both corners
source $::env(FLOW_REPO)/flow/corners.tcl
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
step_done "reading"

# Count the router's patches
# The database is written with the patches that it was read with; flow/eco_extract.tcl says why the extraction runs
# in a session of its own.
proc patch_count {} {
    set count 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op == $::odb::dbWireDecoder_RECT} {
                incr count
            }
        }
    }
    return $count
}
set patches_before [patch_count]
puts "eco: $patches_before router patches read"

# Annotate both corners with the routed wires' extraction
set spef $results/5_4_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
step_done "parasitics"

# Time against the built tree
set ::clock_tree_built 1
source $::env(FLOW_REPO)/flow/rampion_ctx.sdc
set_propagated_clock [all_clocks]
step_done "constraints"

# Report setup at SS, hold at FF and the electrical checks
# The checks are parsed from the report, and each count must equal the timer's own, so that a report that is missing
# or reads differently stops the stage.
# After master swaps the timer's incremental update gave a wrong worst setup slack on run N's database: -4,775.26 ps,
# where a full update of the same state gave +0.23 ps, the figure of the path report and of sign-off. Every figure
# and every round of swaps is therefore read after a full update.
proc report_figures {label} {
    sta::find_timing_cmd 1
    set setup [expr {[sta::worst_slack_scene slow max] * 1e12}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene fast min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd fast min] * 1e12}]
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $::reports/5_4_eco_setup_$label.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $::reports/5_4_eco_hold_$label.rpt

    set path $::reports/5_4_eco_checks_$label.rpt
    file delete $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set counts {slew 0 capacitance 0 fanout 0}
    set violators {}
    set section ""
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
            if {$section eq ""} {
                utl::error FLW 81 "eco: $path lists $pin before any check heading"
            }
            dict incr counts $section
            lappend violators [list $section $pin $value $limit]
        }
    }
    close $file
    foreach {section timer} {slew max_slew_violation_count capacitance max_capacitance_violation_count
                             fanout max_fanout_violation_count} {
        if {[dict get $counts $section] != [sta::$timer]} {
            utl::error FLW 82 "eco: $path lists [dict get $counts $section] $section violations, the timer counts [sta::$timer]"
        }
    }

    puts [format "eco: %s: setup %.2f ps (TNS %.1f ps) at SS, hold %.2f ps (TNS %.1f ps) at FF" \
        $label $setup $setup_total $hold $hold_total]
    puts [format "eco: %s: %d slew, %d capacitance and %d fanout violations" $label \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    return [list $setup $hold $counts $violators]
}
lassign [report_figures before] setup_before hold_before counts_before violators
step_done "reports before"

# Record every cell's master
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]

# Open an incremental global route for the repair, and never close it
# A master swap calls the global router back to mark the cell's nets, and without a loaded global route that call
# crashed the repair (signal 11 in addDirtyNet). Closing it with -end_incremental routes those nets again and
# removed the wires of all 171 nets on swapped cells in run M, so the session writes the database with it open.
global_route -start_incremental

# Count the nets with two or more pins and no wire
proc nets_without_wires {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Find a cell's twin of the next threshold in the given order, or NULL
set dont_use_patterns $::env(ECO_DONT_USE)
proc twin_master {master order} {
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} [$master getName] -> base vt] || ![dict exists $order $vt]} {
        return NULL
    }
    set target $base[dict get $order $vt]
    foreach pattern $::dont_use_patterns {
        if {[string match $pattern $target]} {
            return NULL
        }
    }
    return [[ord::get_db] findMaster $target]
}

# Swap cells on failing paths for their threshold twins
# Each failing endpoint's path is walked from the endpoint back, and the first cell whose output keeps the margin on
# the other check takes its next twin in the given order. Pin names are taken before any swap, since a swap
# invalidates the timer's paths. Pin slacks come in the library's ps. Returns the number of cells swapped.
# The launching flop counts as a cell of its path. Run P's ECO, which walked combinational cells only, left setup at
# -5.18 ps on five paths whose gates were all SLVT already, from one LVT flop, and hold at -13.27 ps on one path into a
# store macro's write enable whose gates were all RVT; with the flops included, the same database gave setup +0.03 ps
# and hold -4.88 ps. Clock gates keep their cells, since they are part of the balanced tree.
# Endpoints under the aim (ps) are repaired.
proc swap_on_paths {label path_delay scene order keep_property margin aim} {
    set swaps 0
    for {set round 1} {$round <= 40} {incr round} {
        sta::find_timing_cmd 1
        set paths {}
        foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $aim] {
            lappend paths [lmap pin [[$end path] pins] {get_full_name $pin}]
        }
        if {![llength $paths]} break
        set moved 0
        foreach names $paths {
            foreach name $names {
                set pin [get_pins -quiet $name]
                if {$pin eq "" || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} continue
                set target [twin_master [$inst getMaster] $order]
                if {$target eq "NULL"} continue
                set kept [get_property $pin $keep_property]
                if {$kept ne "INF" && $kept < $margin} continue
                $inst swapMaster $target
                incr moved
                break
            }
        }
        incr swaps $moved
        puts [format "eco: %s round %d: %d failing endpoints, %d cells swapped" $label $round [llength $paths] $moved]
        if {!$moved} break
    }
    puts "eco: [llength [nets_without_wires]] nets without wires after the $label swaps"
    return $swaps
}

# Repair setup by threshold voltage only
# A cell and its twins of the other thresholds share outline and pins, so a swap leaves every routed wire and every
# placement valid, and the extraction stays true. Routing the changed nets again after a wider repair made the router
# take up the whole block again on run M, and repair_timing's own threshold swaps removed the wires of 90 nets there.
# A cell with a faster twin takes it where 15 ps of hold slack at FF stays (RVT, LVT, SLVT).
# Run P2's ECO ended at +0.03 ps at SS, and sign-off read -0.35 ps on the same six paths from the input host_wr_ready,
# so the swaps aim 3 ps over each setup check.
set setup_swaps [swap_on_paths setup max slow {_R _L _L _SL} slack_min 15 3]
step_done "setup repair"

# Swap the clock gates whose enable checks still fail for their SLVT twins
# Run W's ECO left the enable checks of two clock gates at -3.56 and -1.71 ps, on paths from rsp_ready and
# host_wr_ready whose gates were all SLVT already. An SLVT clock gate needs about 20 ps less enable setup at SS than
# the RVT one. Its gated clock also comes a few ps earlier, which moves every flop behind it, so each swap is judged
# by a full timing update and undone if the block's worst setup at SS does not improve or its worst hold at FF falls
# below both its value before the swap and the hold aim of 4 ps. The dont-use list keeps clock gates out of every
# other repair, and their cells are otherwise left as the tree was built.
proc swap_gates_on_enables {aim hold_aim} {
    set swaps 0
    sta::find_timing_cmd 1
    set gates {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $aim] {
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            if {![string match */ENA $name]} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[string match ICG*_ASAP7_75t_R [[$inst getMaster] getName]] && [lsearch $gates $inst] < 0} {
                lappend gates $inst
            }
        }
    }
    foreach inst $gates {
        set old [$inst getMaster]
        regsub {_R$} [$old getName] _SL target_name
        set target [[ord::get_db] findMaster $target_name]
        if {$target eq "NULL"} continue
        sta::find_timing_cmd 1
        set setup [expr {[sta::worst_slack_scene slow max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene fast min] * 1e12}]
        $inst swapMaster $target
        sta::find_timing_cmd 1
        set setup_swapped [expr {[sta::worst_slack_scene slow max] * 1e12}]
        set hold_swapped [expr {[sta::worst_slack_scene fast min] * 1e12}]
        if {$setup_swapped <= $setup || $hold_swapped < min($hold, $hold_aim)} {
            $inst swapMaster $old
            puts [format "eco: gate %s kept, since the swap gave setup %.2f ps and hold %.2f ps against %.2f and %.2f" \
                [$inst getName] $setup_swapped $hold_swapped $setup $hold]
            continue
        }
        puts [format "eco: gate %s swapped to %s, setup %.2f to %.2f ps, hold %.2f to %.2f ps" [$inst getName] \
            $target_name $setup $setup_swapped $hold $hold_swapped]
        incr swaps
    }
    puts "eco: [llength [nets_without_wires]] nets without wires after the gate swaps"
    return $swaps
}
set gate_swaps [swap_gates_on_enables 3 4]
step_done "gate repair"

# Slow down cells on hold paths by threshold voltage
# repair_timing mends hold only with new buffers, which need new wires. A cell with a slower twin takes it where 25
# ps of setup slack at SS stays (SLVT, LVT, RVT). The swaps aim 4 ps over each hold check, because flat timing at
# a top can read hold inside a block 4 to 6 ps worse than the block alone.
set hold_swaps [swap_on_paths hold min fast {_SL _L _L _R} slack_max 25 4]
step_done "hold repair"

# Drive the nets over the slew limit harder by threshold voltage
# Run P2's ECO read 8 pins over the slew limit, among them the input of a BUFx24 wire repeater at FF, driven by an
# RVT BUFx24. The driver of each net with a pin over the limit takes its faster twin where 15 ps of hold slack at FF
# stays at its output; the checks are read after a full timing update.
proc slew_violator_pins {} {
    sta::find_timing_cmd 1
    set path $::reports/5_4_eco_slew_round.rpt
    report_check_types -max_slew -violators > $path
    set pins {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin]} {
            if {[lsearch $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    close $file
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        utl::error FLW 83 "eco: $path lists [llength $pins] slew violations, the timer counts [sta::max_slew_violation_count]"
    }
    return $pins
}
proc swap_for_slew {margin} {
    set swaps 0
    for {set round 1} {$round <= 5} {incr round} {
        set pins [slew_violator_pins]
        if {![llength $pins]} break
        set drivers {}
        foreach name $pins {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] \
                    -filter "direction == output"] {
                if {[lsearch $drivers [get_full_name $driver]] < 0} {
                    lappend drivers [get_full_name $driver]
                }
            }
        }
        set moved 0
        foreach name $drivers {
            set pin [get_pins $name]
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            set target [twin_master [$inst getMaster] {_R _L _L _SL}]
            if {$target eq "NULL"} {
                puts "eco: slew round $round: $name drives a net over the limit and has no faster twin"
                continue
            }
            set kept [get_property $pin slack_min]
            if {$kept ne "INF" && $kept < $margin} {
                puts [format "eco: slew round %d: %s keeps only %.2f ps of hold, left as it is" $round $name $kept]
                continue
            }
            $inst swapMaster $target
            incr moved
        }
        incr swaps $moved
        puts [format "eco: slew round %d: %d pins over the limit, %d drivers swapped" $round [llength $pins] $moved]
        if {!$moved} break
    }
    puts "eco: [llength [nets_without_wires]] nets without wires after the slew swaps"
    return $swaps
}
set slew_swaps [swap_for_slew 15]
step_done "slew repair"

# Check that only thresholds changed
# Any added cell, or any swap to a master of another function or outline, would need placement and routing.
if {[llength [$block getInsts]] != $cells_before} {
    utl::error FLW 90 "eco: the repair changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set swapped 0
foreach inst [$block getInsts] {
    set before [dict get $masters_before [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    regsub {_(SL|L|R)$} $before "" base_before
    regsub {_(SL|L|R)$} $after "" base_after
    set old_master [[ord::get_db] findMaster $before]
    if {$base_before ne $base_after || [$old_master getWidth] != [[$inst getMaster] getWidth]} {
        utl::error FLW 91 "eco: [$inst getName] changed from $before to $after, not a threshold twin"
    }
    incr swapped
}
puts "eco: $swapped cells changed threshold, $hold_swaps of them for hold, $slew_swaps for slew and $gate_swaps clock gates"

# Check that every net with two or more pins still has its wires
set unrouted [nets_without_wires]
if {[llength $unrouted]} {
    utl::error FLW 92 "eco: [llength $unrouted] nets lost their wires, among them [lrange $unrouted 0 4]"
}
set patches_after [patch_count]
if {$patches_after != $patches_before} {
    utl::error FLW 93 "eco: the database holds $patches_after router patches, against $patches_before read"
}
step_done "swap check"

# Report the repaired design on the same extraction
# No wire changed, so the extraction still holds and these figures are the routed ones.
lassign [report_figures after] setup_after hold_after counts_after
step_done "reports after"
write_db $results/5_route.odb
step_done "writing"

puts [format "eco: %-24s %10s %10s" figure before after]
puts [format "eco: %-24s %10.2f %10.2f" "setup at SS (ps)" $setup_before $setup_after]
puts [format "eco: %-24s %10.2f %10.2f" "hold at FF (ps)" $hold_before $hold_after]
foreach section {slew capacitance fanout} {
    puts [format "eco: %-24s %10d %10d" "$section violations" [dict get $counts_before $section] \
        [dict get $counts_after $section]]
}
