set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/flow/6_final.odb"}]
set chain_list [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/flow/scan_chains.txt"}]
set out [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "build/checks/scan"}]
set jobs [expr {[info exists ::env(SCAN_JOBS)] ? $::env(SCAN_JOBS) : 4}]
set chain_count 16
set failures 0

proc give_up {message} {
    puts "FAIL run: $message"
    puts "scan shift: FAIL"
    exit 1
}

if {![file readable $database] || [catch {read_db $database} message]} {
    give_up "$database cannot be read"
}
if {[catch {
    set channel [open $chain_list]
    set listing [read $channel]
    close $channel
} message]} {
    give_up "$chain_list cannot be read"
}
set block [ord::get_db_block]
file mkdir $out

# listed chains
set listed_length [dict create]
set listed_flops [dict create]
foreach line [split $listing \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
        dict set listed_length $index $length
        dict set listed_flops $index {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists index]} {
        dict lappend listed_flops $index $name
    } elseif {$line ne ""} {
        give_up "$chain_list has an unread line: $line"
    }
}
if {[dict size $listed_length] != $chain_count} {
    give_up "$chain_list lists [dict size $listed_length] chains"
}

# scan loads that a net reaches through buffers and inverters, each as {kind object parity}
proc scan_targets {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current parity
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $parity]
            } elseif {[string match INV* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            }
        }
    }
    return $found
}

# chains in the netlist
# each SDFH inverts, since its only output is QN
set lengths {}
set parities {}
set traced_flops 0
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set parity 0
    set names {}
    set seen [dict create]
    set problem ""
    while {$problem eq ""} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set problem "[llength $targets] scan loads after [expr {[llength $names] ? [lindex $names end] : "scan_in"}]"
            break
        }
        lassign [lindex $targets 0] kind object step
        set parity [expr {$parity ^ $step}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                set problem "ends on $object"
            }
            break
        }
        if {[dict exists $seen $object]} {
            set problem "loops at [$object getName]"
            break
        }
        dict set seen $object 1
        lappend names [$object getName]
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
    }
    incr traced_flops [llength $names]
    lappend lengths [dict get $listed_length $index]
    lappend parities $parity
    if {$problem ne ""} {
        puts "FAIL trace_$index: chain $problem"
        incr failures
    } elseif {[llength $names] != [dict get $listed_length $index]} {
        puts "FAIL trace_$index: [llength $names] flops traced, [dict get $listed_length $index] listed"
        incr failures
    } elseif {$names ne [dict get $listed_flops $index]} {
        puts "FAIL trace_$index: [llength $names] flops traced in another order than listed"
        incr failures
    }
}
if {!$failures} {
    puts "PASS trace: $chain_count chains of $traced_flops flops, as listed in $chain_list"
}

# port names
# write_verilog writes a net under its own name, so a net that carries a port's name
# without connecting to that port turns into a second driver of the port
set clashes {}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        lappend clashes "[$bterm getName] ([llength [$net getITerms]] pins, [llength [$net getBTerms]] ports)"
    }
}
if {[llength $clashes]} {
    puts "FAIL port_names: [llength $clashes] nets named after a port they do not connect to, first [lindex $clashes 0]"
    incr failures
} else {
    puts "PASS port_names: every net named after a port connects to it"
}

# netlist and chain parameters
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/obb_netlist.v

set channel [open $out/chains.svh w]
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_PARITY \[CHAIN_COUNT\] = '{[join $parities {, }]};"
puts $channel "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
close $channel

# cell models
# yosys builds them from the liberty functions, except the clock gates, whose
# statetable it leaves out, so those are written here
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {L R SL} {
        set matches [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}VT_TT_nldm_*.lib*]
        if {[llength $matches] != 1} {
            give_up "[llength $matches] liberty files for $family $flavour"
        }
        lappend libraries "read_liberty -ignore_miss_func [lindex $matches 0]"
    }
}
if {[catch {exec yosys -q -p "[join $libraries {; }]; write_verilog -noattr $out/cells.v" 2>@1} message]} {
    give_up "yosys: $message"
}

set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict set gates $master 1
    }
}
set channel [open $out/clock_gates.v w]
foreach master [dict keys $gates] {
    puts $channel "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $channel "  reg enable_latch;"
    puts $channel "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $channel "  assign GCLK = CLK & enable_latch;"
    puts $channel "endmodule"
}
close $channel

# build and run
set build [list timeout 900 verilator --binary --timing -j $jobs -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb --Mdir $out/obj +incdir+$out \
    scripts/scan_shift_tb.sv $out/obb_netlist.v $out/cells.v $out/clock_gates.v rtl/fakeram7_64x256.v]
if {[catch {exec {*}$build > $out/verilator.log 2>@1} message]} {
    give_up "verilator failed or ran past 900 s, see $out/verilator.log"
}
set channel [open $out/verilator.log]
set drivers [regexp -all -line {^%Warning-MULTIDRIVEN} [read $channel]]
close $channel
if {$drivers} {
    puts "FAIL drivers: verilator finds $drivers signals with several drivers, see $out/verilator.log"
    incr failures
}
set status [catch {exec timeout 300 $out/obj/Vscan_shift_tb 2>@1} output]
set channel [open $out/scan_shift.log w]
puts $channel $output
close $channel

set verdict ""
foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) \w+: } $line]} {
        puts $line
    } elseif {[regexp {^scan shift: (PASS|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^- |^\s*$} $line]} {
    } else {
        puts "FAIL run: unexpected line: $line"
        incr failures
    }
}
if {$status} {
    puts "FAIL run: the simulation ended abnormally or ran past 300 s"
    incr failures
}
if {$verdict ne "PASS"} {
    incr failures
}
puts "scan shift: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
