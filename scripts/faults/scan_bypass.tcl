set source_db $::env(FAULT_SOURCE)
set fault_db $::env(FAULT_DB)
set chain_list $::env(FAULT_CHAINS)
read_db $source_db
set block [ord::get_db_block]

# flops 100 and 101 of chain 5 in the list
set channel [open $chain_list]
set chain -1
set names {}
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        continue
    }
    if {$chain == 5 && [regexp {^  (\S+)$} $line -> name]} {
        lappend names $name
    }
}
close $channel
set skipped [$block findInst [lindex $names 100]]
set next [$block findInst [lindex $names 101]]

# the next flop takes the skipped one's scan input, and the skipped flop shifts into
# itself, so the chain is one flop shorter and its inversion parity flips
set scan_net [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $scan_net
[$skipped findITerm SI] disconnect
[$skipped findITerm SI] connect [[$skipped findITerm QN] getNet]
puts "fault: [$skipped getName] taken out of chain 5"

write_db $fault_db
