# Rampion-CTX power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the store rows and columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set rows {}
set store_right $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *store_c* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    set store_right [expr {max($store_right, [$box xMax] / double($dbu))}]
}
if {[dict size $rows] != 2} {
    utl::error FLW 20 "pdn: found [dict size $rows] store rows, expected 2"
}

# Standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 1.0

# Halve the M5 pitch east of the store
# Rows beside the tag macros are fed from one side only, and the clock muxes and tree roots of the east
# groups sit there, so the east region takes a second set of M5 straps between the first.
set east_first [expr {int(ceil(($store_right - $core_left - 3.0) / 5.4))}]
set east_straps [expr {int(floor(($core_right - $core_left - 3.0 - 0.312) / 5.4)) - $east_first + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {3.0 + $east_first * 5.4}] \
    -number_of_straps $east_straps

# Add the M8 mesh by band
# Bands over the two store rows carry the widest straps, because the SRAMs draw most of the current.
set mesh_pitch 10.0
set band_edges [list $core_bottom]
foreach {bottom top} [lsort -real -stride 2 -index 0 $rows] {
    lappend band_edges $bottom $top
}
lappend band_edges $core_top
for {set band 0} {$band < [llength $band_edges] - 1} {incr band} {
    set from [expr {[lindex $band_edges $band] - $core_bottom}]
    set to [expr {[lindex $band_edges [expr {$band + 1}]] - $core_bottom}]
    set width [expr {$band % 2 ? 2.0 : 1.6}]
    set count [expr {int(floor(($to - $from) / $mesh_pitch))}]
    if {$count < 1} continue
    set offset [expr {$from + ($to - $from - $count * $mesh_pitch) / 2 + 1.0}]
    add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$mesh_pitch / 2 - $width}] \
        -pitch $mesh_pitch -offset $offset -number_of_straps $count
}

# Add the M9 mesh by band
# A VDD and VSS pair every 10 um puts straps of both rails under any 16 um bump pad.
set store_columns [expr {$store_right - $core_left}]
set count [expr {int(floor($store_columns / $mesh_pitch))}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$mesh_pitch / 2 - 2.0}] \
    -pitch $mesh_pitch -offset 1.0 -number_of_straps $count
set east_from [expr {$count * $mesh_pitch}]
# Count every pair whose VDD strap still fits, so the bump column near the east edge finds both rails.
set east_count [expr {int(floor(($core_right - $east_from - 1.0 - $mesh_pitch / 2 - 1.6) / $mesh_pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
    -pitch $mesh_pitch -offset [expr {$east_from + 1.0}] -number_of_straps $east_count

# Connect the layers
# Via arrays between M6 and M7 and between M8 and M9 are spread to meet the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect the macros
# Macro supply pins run on M4, so each macro joins the M5 straps that cross it.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
