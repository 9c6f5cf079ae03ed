# Rampion-CTX scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and threshold
# scan_replace does not work on ASAP7, so each flop is rebuilt under its own name with SE on scan_en and SI left for the stitch.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        utl::error FLW 30 "scan: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Report
set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
puts "scan: swapped $swapped flops to SDFH, $remaining other flops left"
if {$remaining} {
    utl::error FLW 31 "scan: $remaining flops have no scan twin"
}

# Collect the scan enable loads by unit
# Each load is keyed by its instance's hierarchy and then by its register name without the bit index, so that one
# register's bits stay on one buffer. A clock gate's SE is taken with the flops of the unit that holds the gate.
set loads {}
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set path [split [$inst getName] .]
    if {[string match ICG* $master_name]} {
        set path [lrange $path 0 end-1]
    } elseif {![string match SDFH* $master_name]} {
        continue
    }
    set unit [join [lrange $path 0 end-1] .]
    regsub {(\\?\[[0-9]+\\?\])*(\$.*)?$} [lindex $path end] {} register
    regexp {\[([0-9]+)\\?\][^\[]*$} [lindex $path end] -> bit
    if {![info exists bit]} {
        set bit 0
    }
    dict lappend loads $unit [list $register $bit $iterm]
    unset bit
}

# Fold small units into their parent
# A two-flop synchronizer or a short queue entry would otherwise get a buffer of its own.
set smallest 24
foreach unit [lsort -decreasing [dict keys $loads]] {
    if {$unit eq "" || [llength [dict get $loads $unit]] >= $smallest} continue
    set parent [join [lrange [split $unit .] 0 end-1] .]
    dict lappend loads $parent {*}[dict get $loads $unit]
    dict unset loads $unit
}

# Cut each unit into runs of whole registers
set largest 200
set groups {}
foreach unit [lsort [dict keys $loads]] {
    set sorted [lsort -integer -index 1 [dict get $loads $unit]]
    set sorted [lsort -index 0 $sorted]
    set chunks [expr {([llength $sorted] + $largest - 1) / $largest}]
    set size [expr {([llength $sorted] + $chunks - 1) / $chunks}]
    set group {}
    set previous ""
    foreach load $sorted {
        set register [lindex $load 0]
        if {[llength $group] >= $size && ($register ne $previous || [llength $group] >= $largest)} {
            lappend groups [list $unit $group]
            set group {}
        }
        lappend group [lindex $load 2]
        set previous $register
    }
    if {[llength $group]} {
        lappend groups [list $unit $group]
    }
}

# Buffer each group from scan_en
# The tree is built from a mid-size RVT buffer, since scan_en holds one value in each mode and starts no timed path.
# The buffers stay unplaced here, and global placement puts each among its loads.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
    utl::error FLW 32 "scan: no BUFx4f_ASAP7_75t_R for the scan enable tree"
}
set index 0
set leaves {}
foreach entry $groups {
    lassign $entry unit group
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
    set net [odb::dbNet_create $block scan_enable_$index]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaves [list [lindex [split $unit .] 0] $buffer]
    incr index
}
puts "scan: $index scan enable buffers on [llength [dict keys $loads]] units, at most $largest loads on each"

# Add a second level under scan_en
# Above a hundred leaf buffers, the leaves of each top unit share a driver of their own, at most sixteen to one. A unit
# with one leaf keeps it on scan_en.
set leaf_count [llength $leaves]
set branch_count 0
if {$leaf_count > 100} {
    set by_top {}
    foreach leaf $leaves {
        dict lappend by_top [lindex $leaf 0] [lindex $leaf 1]
    }
    dict for {top buffers} $by_top {
        if {[llength $buffers] < 2} continue
        for {set first 0} {$first < [llength $buffers]} {incr first 16} {
            set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
            set net [odb::dbNet_create $block scan_enable_$index]
            [$buffer findITerm A] connect $scan_enable
            [$buffer findITerm Y] connect $net
            foreach leaf [lrange $buffers $first [expr {$first + 15}]] {
                set input [$leaf findITerm A]
                $input disconnect
                $input connect $net
            }
            incr index
            incr branch_count
        }
    }
}
puts "scan: $leaf_count leaf buffers under $branch_count branch buffers, [llength [$scan_enable getITerms]] loads left on scan_en"

# Check every scan enable against the tree
# Walk down from scan_en through the tree's buffers, and require that the SE pin of every flop and clock gate is
# reached.
set reached {}
set pending [list $scan_enable]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match scan_enable_buffer_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            dict set reached [$inst getName] 1
        }
    }
}
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {([string match SDFH* $master_name] || [string match ICG* $master_name]) && ![dict exists $reached [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
puts "scan: [dict size $reached] SE pins reached from scan_en"
if {[llength $missing]} {
    utl::error FLW 33 "scan: SE not reached from scan_en on [llength $missing] cells, first [lindex $missing 0]"
}
global_connect

# Keep the tree through global placement
# Timing-driven global placement begins by removing every buffer, so the tree's nets are marked don't-touch until the
# chain stitch after placement frees them for repair. The mark goes on the nets and not on the cells, because repair
# fails on a net whose loads it may not move.
foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
