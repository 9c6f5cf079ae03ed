# Pin table by edge

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pins: reading the pins of [file tail $::env(REPORT_ODB)]"

# Find each pin's edge, layer and place along the edge
# Supply pins are the M9 straps over the whole block, so they have no edge and are left out.
set pins {north {} south {} west {} east {}}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        puts "pins: error: [$bterm getName] has no pin shape"
        exit 1
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
    } else {
        puts "pins: error: [$bterm getName] is not on the die edge"
        exit 1
    }
    dict lappend pins $edge [list $position [$bterm getName] $layer]
    incr count
}
puts "pins: $count signal pins found"

# Join neighbouring bits of one bus into rows
set rows {}
foreach edge {north south west east} {
    set run {}
    foreach pin [lsort -real -index 0 [dict get $pins $edge]] {
        lassign $pin position name layer
        set bus $name
        set bit ""
        regexp {^(.+)\[(\d+)\]$} $name -> bus bit
        if {[llength $run]} {
            lassign $run run_bus first last step layers from to pin_count
            set next [expr {$bit ne "" && $last ne "" ? $bit - $last : 0}]
            if {$bus eq $run_bus && $bit ne "" && abs($next) == 1 && ($step == 0 || $next == $step)} {
                if {$layer ni $layers} { lappend layers $layer }
                set run [list $bus $first $bit $next $layers $from $position [incr pin_count]]
                continue
            }
            lappend rows [list $edge {*}$run]
        }
        set run [list $bus $bit $bit 0 [list $layer] $position $position 1]
    }
    if {[llength $run]} {
        lappend rows [list $edge {*}$run]
    }
}
puts "pins: [llength $rows] rows"

# Write the table
set lines {}
foreach row $rows {
    lassign $row edge bus first last step layers from to pin_count
    if {$first eq ""} {
        set port "``$bus``"
    } else {
        set port "``$bus\[$first:$last\]``"
    }
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    if {$pin_count == 1} {
        set place [format "%s = %.2f" $axis $from]
    } else {
        set place [format "%s = %.2f to %.2f" $axis $from $to]
    }
    lappend lines [list $port [string totitle $edge] $pin_count [join [lsort $layers] ", "] $place]
}
set headings {Port Edge Pins Layers {Centre (um)}}
set widths {}
for {set column 0} {$column < 5} {incr column} {
    set width [string length [lindex $headings $column]]
    foreach line $lines {
        set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set out [open $::env(PINS_TABLE) w]
puts $out $rule
puts $out [string trimright [join [lmap text $headings width $widths {format %-*s $width $text}] "  "]]
puts $out $rule
foreach line $lines {
    puts $out [string trimright [join [lmap text $line width $widths {format %-*s $width $text}] "  "]]
}
puts $out $rule
close $out
puts "pins: table written to $::env(PINS_TABLE)"
