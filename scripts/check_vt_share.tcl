set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set slvt_limit 28.0
set failures 0

proc report {status name message} {
    global failures
    puts "$status $name: $message"
    if {$status ne "PASS"} {
        incr failures
    }
}

if {![file readable $database]} {
    report FAIL read "$database cannot be read"
    puts "vt share check: FAIL"
    exit 1
}
if {[catch {read_db $database} message]} {
    report FAIL read $message
    puts "vt share check: FAIL"
    exit 1
}
set block [ord::get_db_block]

# cells by threshold flavour
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}

set lvt [dict get $counts L]
set rvt [dict get $counts R]
set slvt [dict get $counts SL]
set total [expr {$lvt + $rvt + $slvt}]

if {[llength $unknown]} {
    report FAIL flavours "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
} elseif {$total == 0} {
    report FAIL flavours "no standard cells in $database"
} else {
    report PASS flavours "$total standard cells, LVT $lvt, RVT $rvt, SLVT $slvt"
}

if {$total > 0} {
    set share [expr {100.0 * $slvt / $total}]
    set status [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
    report $status slvt_share [format "%.2f%% of cells are SLVT (limit %.0f%%)" $share $slvt_limit]
}

puts "vt share check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
