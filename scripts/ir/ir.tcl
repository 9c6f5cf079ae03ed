# Static IR drop in one power case

set case $::env(IR_CASE)
set out $::env(IR_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set supply 0.7
set limit_pct 3.0

# Read the typical corner and the database
foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_*.lib*]] {
    if {[string match *FAKE* $library]} continue
    read_liberty $library
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(IR_ODB)
set block [ord::get_db_block]
puts "ir: $case case on [file tail $::env(IR_ODB)], typical corner, $supply V"

# Check that every supply pin is on its rail, since an unconnected cell draws no current in the solver
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected > 0} {
    puts "ir: error: $unconnected supply pins are on no net"
    exit 1
}

# Read the mode and the parasitics
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# Give M8 and M9 the sheet resistance of M7
# The platform leaves both out. Sign-off takes M7's 0.401 ohm per square for them, above the 0.338 and 0.356 of the
# kit's extraction rules, so the higher figure is used here (1.0025e-2 kohm per um at the 40 nm minimum width).
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# Sum the design's power from the report
proc total_power {} {
    set path $::out/power.rpt
    report_power > $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        puts "ir: error: no total in report_power"
        exit 1
    }
    return $total
}

# Set the activity of the case
if {$case eq "func"} {
    set scale 1.25
    set budget {fakeram_256x128 3.0e-3 fakeram7_256x32 1.0e-3}

    # Take the window of the workload with the highest power
    set peak_power 0.0
    set peak_window ""
    foreach window [lsort [glob -nocomplain $::env(IR_WINDOWS)/window_*.vcd]] {
        read_vcd -scope $::env(IR_VCD_SCOPE) $window
        set power [total_power]
        puts [format "ir: %s %.2f mW" [file rootname [file tail $window]] [expr {$power * 1e3}]]
        if {$power > $peak_power} {
            set peak_power $power
            set peak_window $window
        }
    }
    if {$peak_window eq ""} {
        puts "ir: error: no workload window in $::env(IR_WINDOWS)"
        exit 1
    }
    read_vcd -scope $::env(IR_VCD_SCOPE) $peak_window
    puts "ir: peak window [file rootname [file tail $peak_window]]"
} else {
    set scale 1.0
    set budget {fakeram_256x128 0.1e-3 fakeram7_256x32 0.1e-3}

    # Toggle every flop output at half the 200 MHz shift rate
    set_power_activity -input -activity 0.0
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
    set flops [get_cells -filter "ref_name !~ fakeram*" [all_registers -edge_triggered]]
    set flop_outputs [get_pins -of_objects $flops -filter "direction == output"]
    set_power_activity -pins $flop_outputs -activity 0.5 -duty 0.5
    puts "ir: [llength $flop_outputs] flop outputs at activity 0.5 of the shift clocks"

    # Hold the SRAM outputs
    # scan_en deselects every SRAM in shift, so its read data keeps its last value. all_registers lists the SRAMs too.
    set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == output"]
    set_power_activity -pins $sram_outputs -activity 0.0
    puts "ir: [llength $sram_outputs] SRAM outputs held"
}
set liberty_power [total_power]

# Add each SRAM's budget to its Liberty power
# Sign-off counts the SRAMs this way, and neither case may be milder than sign-off's. analyze_power_grid adds the power
# set here to the instance's Liberty power in the currents, although its total power line shows the set value alone.
set macro_liberty 0.0
set macro_budget 0.0
set macro_count 0
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set master [get_property $macro ref_name]
    if {![dict exists $budget $master]} continue
    set power [lindex [sta::instance_power $macro [sta::cmd_scene]] end]
    set target [dict get $budget $master]
    set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$target / $scale}]
    set macro_liberty [expr {$macro_liberty + $power}]
    set macro_budget [expr {$macro_budget + $target}]
    incr macro_count
}
if {$macro_count != 12} {
    puts "ir: error: found $macro_count SRAMs, expected 12"
    exit 1
}
set logic_power [expr {$liberty_power - $macro_liberty}]
set case_power [expr {$scale * $liberty_power + $macro_budget}]
puts [format "ir: logic %.2f mW and SRAMs %.2f mW in Liberty, times %.2f, and SRAM budgets %.2f mW" \
    [expr {$logic_power * 1e3}] [expr {$macro_liberty * 1e3}] $scale [expr {$macro_budget * 1e3}]]
puts [format "FIGURE ir_%s_power_mw %.2f" $case [expr {$case_power * 1e3}]]

# Write the bump feed points of each rail as voltage sources
# flow/bumps.tcl finds the points where each 16 um pad covers an M9 strap of its own rail, the same points that
# sign-off feeds. A bump listed in IR_REMOVE_BUMPS (x y pairs in um) loses every point under its pad.
set ::env(WORK_HOME) $out
set feed_points [apply {{path} { source $path; return $sources }} $::env(IR_BUMPS)]
set removed [expr {[info exists ::env(IR_REMOVE_BUMPS)] ? $::env(IR_REMOVE_BUMPS) : ""}]
foreach rail {VDD VSS} {
    set handle [open $out/$rail.vsrc w]
    set count 0
    foreach point [dict get $feed_points $rail] {
        if {![regexp {"(\w+)",\s*([-\d.]+),\s*([-\d.]+)} $point -> layer x y]} {
            puts "ir: error: cannot read the feed point $point"
            exit 1
        }
        set keep 1
        foreach {bump_x bump_y} $removed {
            if {abs($x - $bump_x) <= 8.0 && abs($y - $bump_y) <= 8.0} { set keep 0 }
        }
        if {!$keep} continue
        puts $handle [format "%.3f, %.3f, 1.0, %.4f" $x $y [expr {$rail eq "VDD" ? $supply / $scale : 0.0}]]
        incr count
    }
    close $handle
    puts "ir: $rail fed at $count points"
    if {$count == 0} {
        puts "ir: error: $rail has no feed point"
        exit 1
    }
}

# Scale every current by lowering the supply that the solver divides power by
# The drop in volts is then that of the scaled power at the real supply, and the percentage is taken against 0.7 V here.
set_pdnsim_net_voltage -net VDD -voltage [expr {$supply / $scale}]
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each rail from its bumps
# Solve each net once in a session. A second solve of the same net converts power to current at the supply of the
# first solution rather than the one set above.
set failed 0
foreach rail {VDD VSS} {
    tee -variable text -file $out/$rail.rpt \
        "analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv"
    if {![regexp -line {Worstcase IR drop:\s+(\S+)\s+V} $text -> drop]} {
        puts "ir: error: no result for $rail"
        puts $text
        exit 1
    }
    set drop_pct [expr {100.0 * $drop / $supply}]
    puts [format "ir: %s worst drop %.2f mV (%.2f%% of %.1f V)" $rail [expr {$drop * 1e3}] $drop_pct $supply]
    puts [format "FIGURE ir_%s_%s_drop_pct %.3f" $case [string tolower $rail] $drop_pct]
    puts [format "FIGURE ir_%s_%s_drop_mv %.2f" $case [string tolower $rail] [expr {$drop * 1e3}]]
    if {$drop_pct > $limit_pct} {
        puts "ir: $rail misses the $limit_pct% limit"
        set failed 1
    }

    # Save the map of this rail
    if {[gui::enabled]} {
        gui::fit
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/Macro" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        gui::set_display_controls "Heat Maps/IR Drop" visible true
        gui::set_heatmap IRDrop Net $rail
        gui::set_heatmap IRDrop Layer M1
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        set die [$block getDieArea]
        set dbu [$block getDbUnitsPerMicron]
        set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
        save_image -area $area -resolution 0.2 $out/ir_${case}_[string tolower $rail].png
        puts "ir: map $out/ir_${case}_[string tolower $rail].png"
    }
}

# Report the verdict, which the driver reads because the GUI may not pass on the exit code
puts "ir: $case case [expr {$failed ? "FAIL" : "PASS"}]"
set ir_failed $failed
