# each signal port's pin and its first cell (an input's loads, an output's driver), for
# the port picture: die, then macros, then a line a port and cell
set database $::env(MAP_DB)
set output $::env(MAP_OUT)
read_db $database
file mkdir [file dirname $output]
set listing [open $output w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $listing "die [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $listing "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        puts $listing "port [$bterm getName] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]\
            [[$iterm getInst] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $listing
