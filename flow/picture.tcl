# Layout pictures

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# Frame the die above a legend strip, about 860 pixels tall
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set legend_y [expr {$die_bottom - 6.0}]
set area [list $die_left [expr {$die_bottom - 11.0}] $die_right $die_top]
set resolution [expr {($die_top - [lindex $area 1]) / 860.0}]

# Render each picture, then let picture.py paint any bins and write an indexed PNG
set script_dir [file dirname [file normalize [info script]]]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] picture-[pid]]
file mkdir $scratch

proc save_picture {path {rectangles ""}} {
    global area resolution scratch python script_dir
    set render [file join $scratch render.ppm]
    save_image -area $area -resolution $resolution $render
    exec $python [file join $script_dir picture.py] $render $path {*}$rectangles >@ stdout 2>@ stderr
}

# Tint each macro and name it after its wrapper instance
# The names alternate up and down along each row of macros, because a name is wider than a store macro.
proc show_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [[$inst getBBox] xMin] $inst]
        }
    }
    set rows {}
    foreach entry [lsort -integer -index 0 $macros] {
        set inst [lindex $entry 1]
        gui::highlight_inst [$inst getName] 7
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict incr rows [$box yMin]
        set side [expr {[dict get $rows [$box yMin]] % 2 ? 1 : -1}]
        set y [expr {$y + $side * [ord::dbu_to_microns [$box getDY]] / 6.0}]
        set path [split [string map {\\ ""} [$inst getName]] .]
        add_label -position [list $x $y] -color white [lindex $path [expr {[llength $path] > 1 ? "end-1" : "end"}]]
    }
}

# Write a legend line of coloured words
# The advance assumes about 7 pixels a character at size 10.
proc add_legend {x entries} {
    global legend_y resolution
    foreach {colour text} $entries {
        add_label -position [list $x $legend_y] -anchor "left center" -color $colour -size 10 $text
        set x [expr {$x + ([string length $text] * 7 + 14) * $resolution}]
    }
}

# Draw cells, macros and clock wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Labels" visible true

# Paint every routing layer white, since only clock nets are drawn
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        gui::set_display_controls "Layers/[$layer getName]" color white
    }
}

show_macros

# Find the clock muxes
set roots {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_clock\[(\d)\]\.u_core_mux\.u_clock_ao$} $name -> group]} {
        dict set roots $group $inst
    } elseif {[regexp {u_ring_mux\.u_clock_ao$} $name]} {
        dict set roots 4 $inst
    }
}
puts "picture: [dict size $roots] clock muxes in [file tail $::env(PICTURE_ODB)]"

# Colour each flop by the mux above it, through buffers, inverters and clock gates
dict for {group root} $roots {
    set flops 0
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(ICG|BUF|INV|HB|CKINV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                gui::highlight_inst [$inst getName] $group
                incr flops
            }
        }
    }
    puts "picture: group $group, $flops flops"
}

# Add the legend
add_legend [expr {$die_left + 24.0}] \
    {white "Flops:" green "group 0" yellow "group 1" cyan "group 2" magenta "group 3" red "ring" white "clock nets"}

save_picture $::env(PICTURE_PNG)

# Stop here without a marker picture
if {![info exists ::env(PICTURE_MARKERS_PNG)] || $::env(PICTURE_MARKERS_PNG) eq ""} {
    file delete -force $scratch
    exit
}

# Draw macros only
gui::clear_highlights -1
gui::clear_labels
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
show_macros

# Count the router's markers in bins
set report_name [file tail $::env(PICTURE_DRC_REPORT)]
set report [open $::env(PICTURE_DRC_REPORT)]
set number {(-?[0-9.]+)}
set bin_size 5
set bins {}
set markers 0
while {[gets $report line] >= 0} {
    if {![regexp "bbox = \\($number, $number\\) - \\($number, $number\\)" $line -> x0 y0 x1 y1]} continue
    set column [expr {int((($x0 + $x1) / 2.0 - $die_left) / $bin_size)}]
    set row [expr {int((($y0 + $y1) / 2.0 - $die_bottom) / $bin_size)}]
    dict incr bins "$column $row"
    incr markers
}
close $report
puts "picture: $markers markers in $report_name, [dict size $bins] bins of $bin_size um"

# Shade each bin by its marker count on a doubling scale
set classes {1 "#3366cc" 2 "#00cccc" 4 "#33cc33" 8 "#ffcc00" 16 "#ff6600" 32 "#ff0000"}
set rectangles [file join $scratch bins.txt]
set stream [open $rectangles w]
dict for {bin count} $bins {
    lassign $bin column row
    foreach {floor colour} $classes {
        if {$count >= $floor} { set fill $colour }
    }
    scan $fill "#%2x%2x%2x" red green blue
    set x0 [expr {max($die_left + $column * $bin_size, $die_left)}]
    set x1 [expr {min($die_left + ($column + 1) * $bin_size, $die_right)}]
    set y0 [expr {max($die_bottom + $row * $bin_size, $die_bottom)}]
    set y1 [expr {min($die_bottom + ($row + 1) * $bin_size, $die_top)}]
    puts $stream [list \
        [expr {round(($x0 - [lindex $area 0]) / $resolution)}] \
        [expr {round(([lindex $area 3] - $y1) / $resolution)}] \
        [expr {round(($x1 - [lindex $area 0]) / $resolution)}] \
        [expr {round(([lindex $area 3] - $y0) / $resolution)}] \
        $red $green $blue]
}
close $stream

# Add the legend
# A clean route leaves no markers, so global-route congestion, which the database keeps on its GCell grid, is shown instead.
if {$markers == 0} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    add_legend [expr {$die_left + 24.0}] [list white "No markers in $report_name. Global-route congestion is shown."]
} else {
    set entries [list white "$markers markers in $bin_size um bins:"]
    set floors [lmap {floor colour} $classes {set floor}]
    foreach {floor colour} $classes next [lrange $floors 1 end] {
        if {$next eq ""} {
            lappend entries $colour "$floor+"
        } elseif {$next == $floor + 1} {
            lappend entries $colour $floor
        } else {
            lappend entries $colour "$floor-[expr {$next - 1}]"
        }
    }
    add_legend [expr {$die_left + 24.0}] $entries
}

save_picture $::env(PICTURE_MARKERS_PNG) $rectangles
file delete -force $scratch
