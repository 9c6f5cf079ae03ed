# Timing model check

set corner $::env(CHECK_CORNER)
set liberty $::env(CHECK_LIBERTY)
source [file join [file dirname [info script]] session.tcl]

# Largest difference allowed between a model figure and the block's own, in ps
# The model reduces the wire between an output buffer and its pin to a capacitance, so the chip's load is not
# charged through that wire's resistance. This reads up to 6.3 ps low on the ring outputs at FF, whose buffers
# stand 86 um from their pins. 10 ps still catches a clock port driver (29 ps at SS) or a load counted twice (14 ps).
set tolerance 10.0

# Operating point of each corner (volts, degrees)
set operating_point [dict get {slow {0.63 100} fast {0.77 0}} $corner]

# Interpolate a one-dimensional table as the timer does, straight beyond its ends
proc interpolate {index values x} {
    set count [llength $index]
    if {$count == 1} { return [lindex $values 0] }
    set i 0
    while {$i < $count - 2 && $x > [lindex $index [expr {$i + 1}]]} { incr i }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Split a quoted list of numbers, refusing anything that is not one
proc numbers {text where} {
    set found {}
    foreach item [split [string map {"\"" "" " " ""} $text] ,] {
        if {![string is double -strict $item]} { error "$where: '$item' is not a number" }
        lappend found $item
    }
    return $found
}

# Parse the model
# Only the statements that write_timing_model writes are accepted. Any other line, an unknown group, or a table
# whose values do not fill its index stops the check.
proc parse_model {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set known {library lu_table_template type cell bus pin timing cell_rise cell_fall rise_transition fall_transition
               rise_constraint fall_constraint}
    set model [dict create header {} templates {} pins {} arcs {}]
    set stack {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        set where "[file tail $file] line $number"
        if {$line eq ""} continue

        # Open a group
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
            if {$type ni $known} { error "$where: unexpected group $type" }
            lappend stack [dict create type $type name $name attributes {}]
            continue
        }

        # Close a group and keep what it held
        if {$line eq "\}"} {
            if {![llength $stack]} { error "$where: closing brace without a group" }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set type [dict get $group type]
            set attributes [dict get $group attributes]
            set parent [expr {[llength $stack] ? [lindex $stack end] : {}}]
            switch $type {
                library {
                    dict set model header $attributes
                }
                lu_table_template {
                    if {![dict exists $attributes index_1]} { error "$where: template [dict get $group name] has no index" }
                    dict set model templates [dict get $group name] [dict get $attributes index_1]
                }
                pin {
                    dict set model pins [dict get $group name] $attributes
                }
                timing {
                    foreach key {timing_type tables} {
                        if {![dict exists $attributes $key]} { error "$where: timing group without $key" }
                    }
                    set timing_type [dict get $attributes timing_type]
                    if {[dict exists $attributes related_pin]} {
                        set related [dict get $attributes related_pin]
                    } elseif {[string match *_clock_tree_path $timing_type]} {
                        set related {}
                    } else {
                        error "$where: $timing_type arc without related_pin"
                    }
                    set pin [dict get [lindex $stack end] name]
                    foreach {table content} [dict get $attributes tables] {
                        dict lappend model arcs [list $pin $related $timing_type $table {*}$content]
                    }
                }
                cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
                    if {[dict get $parent type] ne "timing"} { error "$where: table $type outside a timing group" }
                    if {![dict exists $attributes values]} { error "$where: table $type has no values" }
                    set template [dict get $group name]
                    if {$template eq "scalar"} {
                        set index {0}
                    } elseif {[dict exists $attributes index_1]} {
                        set index [dict get $attributes index_1]
                    } elseif {[dict exists $model templates $template]} {
                        set index [dict get $model templates $template]
                    } else {
                        error "$where: table $type uses the unknown template $template"
                    }
                    set values [dict get $attributes values]
                    if {[llength $values] != [llength $index]} {
                        error "$where: table $type has [llength $values] values for [llength $index] index points"
                    }
                    set tables [expr {[dict exists $parent attributes tables] ? [dict get $parent attributes tables] : {}}]
                    dict set tables $type [list $index $values]
                    dict set parent attributes tables $tables
                    lset stack end $parent
                }
            }
            continue
        }

        # Keep a simple or complex attribute of the open group
        if {![llength $stack]} { error "$where: statement outside the library" }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            if {$key in {index_1 values}} { set value [numbers $value $where] }
            if {$key in {index_2 index_3}} { error "$where: $key is not expected in this model" }
        } else {
            error "$where: line not parsed: $line"
        }
        set group [lindex $stack end]
        dict set group attributes $key $value
        lset stack end $group
    }
    if {[llength $stack]} { error "[file tail $file]: group [dict get [lindex $stack end] type] is never closed" }
    return $model
}

# Read the model and check its units and corner
set model [parse_model $liberty]
set header [dict get $model header]
foreach {key value} {time_unit 1ps capacitive_load_unit 1,fF} {
    if {![dict exists $header $key] || [dict get $header $key] ne $value} {
        error "[file tail $liberty]: $key is not $value"
    }
}
lassign $operating_point volts degrees
if {[dict get $header nom_voltage] != $volts || [dict get $header nom_temperature] != $degrees} {
    error "[file tail $liberty]: written at [dict get $header nom_voltage] V and [dict get $header nom_temperature] C, not at the $corner corner"
}
puts "check_model: [file tail $liberty] read, [dict size [dict get $model pins]] pins, [llength [dict get $model arcs]] tables"

# Load the block as the model was written
# The block's own timing is taken with the same constraints, from the pins, and without derates, which
# write_timing_model leaves out.
read_db $::env(CHECK_ODB)
read_corner_libraries $corner
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc_without_drivers $::env(CHECK_SDC)
unset_timing_derate
puts "check_model: block timed at the $corner corner with [file tail $::env(CHECK_SPEF)]"

# Compare the pin lists
# The supply ports are written as plain pins, which must carry no arc.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] { lappend ports [get_full_name $port] }
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
foreach name [concat $ports $supplies] {
    if {![dict exists $model pins $name]} { error "[file tail $liberty]: port $name has no pin" }
}
foreach name [dict keys [dict get $model pins]] {
    if {$name ni $ports && $name ni $supplies} { error "[file tail $liberty]: pin $name is not a port of the block" }
}
foreach arc [dict get $model arcs] {
    if {[lindex $arc 0] in $supplies} { error "[file tail $liberty]: supply pin [lindex $arc 0] has an arc" }
}

# Find the launching or capturing clock edge in a path's tag
proc clock_edge {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} { return {} }
    return [list $clock [expr {$mark eq "^" ? "rising" : "falling"}]]
}

# Measure the block's setup and hold at each input
# The inputs of one bus are timed together, up to four paths to each register, and each bit keeps its worst path.
# A bit whose worst register is missed reads a smaller figure than its model, so a miss here fails and never passes.
set reference {}
set crossings {}
set buses {}
foreach port [all_inputs -no_clocks] {
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend buses $bus $port
}
dict for {bus members} $buses {
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $members -path_delay min_max -group_path_count 100000 \
            -endpoint_path_count 4 -unique_paths_to_endpoint]
        foreach path_end $ends {
            set path [$path_end path]
            set start [$path start_path]
            set name [get_full_name [$start pin]]
            set edge [clock_edge [$path_end target_clk_path]]
            if {![llength $edge]} { error "$name: no capturing clock at [get_full_name [$path_end pin]]" }
            lassign $edge clock transition
            set delay [expr {([$path_end data_arrival_time] - [$start arrival]) * 1e12}]
            set latency [expr {[$path_end target_clk_delay] * 1e12}]
            set margin [expr {[$path_end margin] * 1e12}]
            if {[$path_end min_max] eq "max"} {
                set kind setup
                set figure [expr {$delay - $latency + $margin}]
                if {[$path_end is_path_delay]} { dict set crossings $name|$clock 1 }
            } else {
                set kind hold
                set figure [expr {$latency - $delay + $margin}]
            }
            set key $name|$clock|${kind}_$transition|$rf
            if {![dict exists $reference $key] || $figure > [dict get $reference $key]} {
                dict set reference $key $figure
            }
        }
    }
}
puts "check_model: [dict size $buses] input buses timed"

# Measure the block's clock-to-output delay at each output
set loads {}
foreach port [all_outputs] {
    dict set loads [get_full_name $port] \
        [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
}
foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set path [$path_end path]
        set edge [clock_edge $path]
        if {![llength $edge]} continue
        lassign $edge clock transition
        set launch [[sta::find_clock $clock] time [expr {$transition eq "rising" ? "rise" : "fall"}]]
        set figure [expr {([$path_end data_arrival_time] - $launch) * 1e12}]
        set key [get_full_name [$path_end pin]]|$clock|${transition}_edge|$rf
        if {![dict exists $reference $key] || $figure > [dict get $reference $key]} {
            dict set reference $key $figure
        }
    }
}
puts "check_model: [dict size $reference] figures of the block measured"

# Read the model's figures
# An output is read at its load in the constraints plus the model pin's own capacitance, which stands for the
# wire inside the block and which the timer adds to the net.
set figures {}
foreach arc [dict get $model arcs] {
    lassign $arc pin related timing_type table index values
    switch -regexp -- $timing_type {
        {^(setup|hold)_(rising|falling)$} {
            if {$table ni {rise_constraint fall_constraint}} { error "$pin: $table in a $timing_type arc" }
            if {[llength $values] != 1} { error "$pin: $timing_type table is not a single figure" }
            set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
            dict set figures $pin|$related|$timing_type|$rf [lindex $values 0]
        }
        {^(rising|falling)_edge$} {
            if {$table in {rise_transition fall_transition}} continue
            set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set load [expr {[dict get $loads $pin] + [dict get $model pins $pin capacitance]}]
            dict set figures $pin|$related|$timing_type|$rf [interpolate $index $values $load]
        }
        {^(min|max)_clock_tree_path$} {
        }
        default {
            error "$pin: timing type $timing_type from $related is not checked"
        }
    }
}

# Compare each figure with the block's own
set compared 0
set failures {}
set worst {0 {}}
set summary {}
dict for {key figure} $figures {
    lassign [split $key |] pin clock kind rf
    regsub {\[\d+\]$} $pin {} bus
    if {![dict exists $reference $key]} {
        if {[string match hold_* $kind] && [dict exists $crossings $pin|$clock]} {
            dict lappend summary "$bus $kind" skipped
            continue
        }
        lappend failures "$key: arc in the model, no such path in the block"
        continue
    }
    set difference [expr {$figure - [dict get $reference $key]}]
    incr compared
    if {abs($difference) > $tolerance} {
        lappend failures [format "%s: model %.2f ps, block %.2f ps" $key $figure [dict get $reference $key]]
    }
    if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $key] }
    dict lappend summary "$bus $kind" $difference
}
dict for {key figure} $reference {
    if {![dict exists $figures $key]} {
        lappend failures [format "%s: missing in the model, block %.2f ps" $key $figure]
    }
}

# Report by bus and check
puts [format "check_model: %-16s %-14s %6s %8s %10s" bus check arcs skipped "worst (ps)"]
foreach key [lsort [dict keys $summary]] {
    set differences [lsearch -all -inline -not [dict get $summary $key] skipped]
    set skipped [expr {[llength [dict get $summary $key]] - [llength $differences]}]
    set largest 0.0
    foreach difference $differences { if {abs($difference) > abs($largest)} { set largest $difference } }
    puts [format "check_model: %-16s %-14s %6d %8d %10.3f" {*}$key [llength $differences] $skipped $largest]
}

# List the ports that neither the model nor the block times, with bus bits in runs
set timed {}
foreach key [concat [dict keys $figures] [dict keys $reference]] { dict set timed [lindex [split $key |] 0] 1 }
set untimed {}
foreach name [lsort -dictionary $ports] {
    if {![dict exists $timed $name]} { lappend untimed $name }
}
set runs {}
foreach name $untimed {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        lappend runs [list $name {} {}]
        continue
    }
    lassign [lindex $runs end] last_bus first last
    if {$last_bus eq $bus && $last ne "" && $bit == $last + 1} {
        lset runs end 2 $bit
    } else {
        lappend runs [list $bus $bit $bit]
    }
}
set listed {}
foreach run $runs {
    lassign $run bus first last
    if {$first eq ""} {
        lappend listed $bus
    } elseif {$first == $last} {
        lappend listed "$bus\[$first\]"
    } else {
        lappend listed "$bus\[$first:$last\]"
    }
}
puts "check_model: [llength $untimed] ports without a timed path or an arc: [join $listed {, }]"

# Give the verdict
if {!$compared} { lappend failures "no arc compared" }
puts [format "check_model: %d arcs compared at the %s corner, worst difference %.3f ps (%s), tolerance %.1f ps" \
    $compared $corner [lindex $worst 0] [lindex $worst 1] $tolerance]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "check_model: $failure" }
    puts "check_model: FAIL, [llength $failures] misses in [file tail $liberty]"
    exit 1
}
puts "check_model: PASS [file tail $liberty]"
exit
