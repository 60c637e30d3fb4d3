set source_db $::env(FAULT_SOURCE)
set fault_db $::env(FAULT_DB)
read_db $source_db
set db [ord::get_db]
set block [ord::get_db_block]

# turn every third logic cell to its SLVT twin, which lifts the share past 30%
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[incr index] % 3} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "fault: $swapped cells turned to SLVT"

write_db $fault_db
