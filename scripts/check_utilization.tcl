set databases [dict create \
    floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}] \
    final [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]]
set ceiling 75.0
set failures 0

# each database goes into its own odb instance, so both can be read in one session
dict for {stage path} $databases {
    if {![file readable $path]} {
        puts "FAIL $stage: $path cannot be read"
        incr failures
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        puts "FAIL $stage: $path holds no design"
        incr failures
        continue
    }
    set block [[$db getChip] getBlock]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]

    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    if {$core_area <= 0 || $cell_area <= 0} {
        puts "FAIL $stage: no core area or no cells in $path"
        incr failures
        continue
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set status [expr {$utilization <= $ceiling ? "PASS" : "FAIL"}]
    if {$status ne "PASS"} {
        incr failures
    }
    puts [format "%s %s: %.2f%% of %.1f um2 core (cells %.1f, taps %.1f, macros %.1f um2; ceiling %.0f%%)" \
        $status $stage $utilization $core_area $cell_area $tap_area $macro_area $ceiling]
}

puts "utilization check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
