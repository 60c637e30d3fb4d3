# cells, pins, ports and nets of a database as tab-separated lines, for scripts/eco_patch.py
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach net [$block getNets] {
    puts $out [join [list net [$net getName] [$net getSigType] [expr {[$net isSpecial] ? "special" : "regular"}]] "\t"]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight] \
        [$inst getPlacementStatus]] "\t"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [[$iterm getMTerm] getIoType]] "\t"]
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
close $out
