# Scan flops are swapped in by hand, because scan_replace does not work on
# this kit. SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, and its QN is
# the inverse of the selected input, so function and polarity stay.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $plain_name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops to scan flops, $kept kept plain"
global_connect
