read_db build/flow/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# scan flop swap
# the plain flops are DFFHQN, whose QN equals the QN of an SDFH with SE low, so each
# is replaced under its own name with the same drive strength and threshold flavour.
# odb refuses swapMaster between masters with different pins, hence destroy and create.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by SDFH"

# clock gate test pins
# gates added by synthesis have SE tied low, which would hold their registers still
# during shift, so their SE joins scan_en. gates from the RTL keep their own test pin.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL"} {
        $test_pin connect $scan_enable
        incr opened
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            $test_pin disconnect
            $test_pin connect $scan_enable
            incr opened
            break
        }
    }
}
puts "scan: $opened clock gates opened by scan_en"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

global_connect
write_db build/flow/2_scan.odb
