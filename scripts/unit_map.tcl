set database [expr {[info exists ::env(MAP_DB)] ? $::env(MAP_DB) : "build/flow/6_final.odb"}]
set output [expr {[info exists ::env(MAP_OUT)] ? $::env(MAP_OUT) : "build/map/instances.txt"}]
read_db $database
file mkdir [file dirname $output]
set listing [open $output w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $listing "die [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
        continue
    }
    set box [$inst getBBox]
    puts $listing "[$inst getName] $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $listing
