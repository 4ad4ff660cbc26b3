# Scan swap: every plain flip-flop becomes its scan twin, with SE on scan_en
# There is no scan insertion command for this kit, so the swap edits the
# database. Synchronizer flops stay plain, so that no chain touches a crossing.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_term eq "NULL"} {
    utl::error FLW 201 "no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_term connect $enable_net
}

set swapped 0
set kept 0
set without_twin 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
        if {[string match DFF* $master_name]} {
            incr without_twin
        }
        continue
    }
    set name [$inst getName]
    if {[regexp $::env(SCAN_EXCLUDE) $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_${suffix}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 202 "no scan twin for $master_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

utl::info FLW 203 "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain,\
    $without_twin flops without a scan twin"
