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
global_connect
