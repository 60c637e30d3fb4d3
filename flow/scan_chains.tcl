set block [ord::get_db_block]
set chain_count 16
set apb_clock [$block findNet pclk_int]
set core_clock [[$block findBTerm clk] getNet]
set clock_roots [dict create]

# clock domain of a net, traced back through clock gates, buffers and inverters
proc clock_root {net} {
    global apb_clock core_clock clock_roots
    set start $net
    while {![dict exists $clock_roots $net]} {
        if {$net eq $apb_clock} {
            dict set clock_roots $net pclk_int
            break
        }
        if {$net eq $core_clock} {
            dict set clock_roots $net clk
            break
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            error "scan: clock net [$start getName] has no source in clk or pclk_int"
        }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            error "scan: clock net [$start getName] passes through $master"
        }
    }
    return [dict get $clock_roots $net]
}

# the register that a synchronizer stage feeds over a path without branches, which
# only a stage before the last has
proc next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load [[lindex $loads 0] getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $load : ""}]
        }
        set outputs {}
        foreach iterm [$load getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        if {[llength $outputs] != 1} {
            return ""
        }
        set net [lindex $outputs 0]
    }
    return ""
}

# registers and synchronizer groups
# stages of one synchronizer stay together and in order, so that no stage but the
# last feeds anything except the next stage, and no chain ends on a first stage
set flops {}
set follower [dict create]
set followed [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    if {[string match *sync_stage* [$inst getName]]} {
        set next [next_stage $inst]
        if {$next ne ""} {
            dict set follower $inst $next
            dict set followed $next 1
        } elseif {[regexp {sync_stage\\?\[0\\?\]} [$inst getName]]} {
            error "scan: first stage [$inst getName] has no unbranched path to its next stage"
        }
    }
}

set units [dict create clk {} pclk_int {}]
set unit_flops [dict create clk 0 pclk_int 0]
foreach flop $flops {
    if {[dict exists $followed $flop]} {
        continue
    }
    set members [list $flop]
    while {[dict exists $follower [lindex $members end]]} {
        lappend members [dict get $follower [lindex $members end]]
    }
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    foreach member $members {
        if {[clock_root [[$member findITerm CLK] getNet]] ne $domain} {
            error "scan: [$member getName] is clocked apart from [$flop getName]"
        }
    }
    lassign [$flop getLocation] x y
    dict lappend units $domain [list $x $y $members]
    dict incr unit_flops $domain [llength $members]
}

# chains by location
# each domain gets chains in proportion to its registers, at least one. a chain takes
# a vertical slice of its domain, runs south along its west half and back north along
# its east half, so that it starts and ends near the scan pins on the north edge.
set total [expr {[dict get $unit_flops clk] + [dict get $unit_flops pclk_int]}]
set apb_chains [expr {[dict get $unit_flops pclk_int] ? max(1, round($chain_count * double([dict get $unit_flops pclk_int]) / $total)) : 0}]
set domain_chains [dict create clk [expr {$chain_count - $apb_chains}] pclk_int $apb_chains]

set chains {}
foreach domain {clk pclk_int} {
    set count [dict get $domain_chains $domain]
    if {$count == 0} {
        continue
    }
    set domain_total [dict get $unit_flops $domain]
    set slice {}
    set taken 0
    set index 0
    foreach unit [lsort -integer -index 0 [dict get $units $domain]] {
        lappend slice $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken < ($index + 1) * $domain_total / $count && $taken < $domain_total} {
            continue
        }
        set half [expr {[llength $slice] / 2}]
        set order [concat \
            [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
            [lsort -integer -index 1 [lrange $slice $half end]]]
        set members {}
        foreach unit_in_order $order {
            lappend members {*}[lindex $unit_in_order 2]
        }
        lappend chains [list $domain $members]
        set slice {}
            incr index
    }
}
if {[llength $chains] != $chain_count} {
    error "scan: [llength $chains] chains formed, $chain_count expected"
}

# drop the tie-off that held a scan output low, with any buffer left without loads
proc prune_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            prune_net $input
        }
    }
    odb::dbNet_destroy $net
}

# stitching
set listing [open build/flow/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain members
    set scan_input [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_input connect $previous
    }
    puts $listing "chain $index $domain [llength $members]"
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
        puts $listing "  [$flop getName]"
    }
    set scan_output [$block findBTerm "scan_out\[$index\]"]
    set tie [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if {$tie ne "NULL"} {
        # a tie net shared with other ports survives the pruning under the scan
        # output's name, which would give that port two drivers in a written netlist
        set tie_name [$tie getName]
        prune_net $tie
        set kept [$block findNet $tie_name]
        if {$kept ne "NULL"} {
            $kept rename "scan_tie_low_$index"
        }
    }
    puts "scan: chain $index ($domain) has [llength $members] flops, last [[lindex $members end] getName]"
    incr index
}
close $listing
