package require json

set design_file [expr {[info exists ::env(XPROP_DESIGN)] ? $::env(XPROP_DESIGN) : "design.json"}]
set out [expr {[info exists ::env(XPROP_OUT)] ? $::env(XPROP_OUT) : "build/checks/xprop"}]
set plusargs [expr {[info exists ::env(XPROP_ARGS)] ? $::env(XPROP_ARGS) : ""}]
set bench [expr {[info exists ::env(XPROP_BENCH)] ? $::env(XPROP_BENCH) : "tests/xprop/obb_xprop_tb.v"}]
set time_limit 300

proc give_up {message} {
    puts "FAIL run: $message"
    puts "xprop: FAIL"
    exit 1
}

if {[catch {
    set channel [open $design_file]
    set design [json::json2dict [read $channel]]
    close $channel
    set sources [dict get $design files]
} message]} {
    give_up "$design_file: $message"
}

# compile
# the bench comes first so that its timescale covers the rtl and the cell models
file mkdir $out
set models [lsort [glob -directory tests/models *.v]]
set command [list iverilog -g2012 -o $out/xprop.vvp -s obb_xprop_tb \
    $bench {*}$sources rtl/fakeram7_64x256.v {*}$models]
if {[catch {exec {*}$command 2>@1} message]} {
    give_up "iverilog: $message"
}

# simulate
set status [catch {exec timeout $time_limit vvp -n $out/xprop.vvp {*}$plusargs 2>@1} output]
set log [open $out/xprop.log w]
puts $log $output
close $log

# every line must be one of the bench's own, so an rtl assertion or a runtime
# warning fails the run too
set verdict ""
set assertions {}
set unread {}
foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) \w+: } $line]} {
        puts $line
    } elseif {[regexp {^xprop: (PASS|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^ERROR: (\S+?):?\s*$} $line -> place]} {
        lappend assertions $place
    } elseif {[regexp {^\s+Time: (\d+)\s+Scope: } $line -> picoseconds] && [llength $assertions]} {
        lset assertions end "[lindex $assertions end] at [expr {$picoseconds / 1000.0}] ns"
    } elseif {[regexp {\$finish called at} $line] || $line eq ""} {
    } else {
        lappend unread $line
    }
}
if {[llength $assertions]} {
    puts "FAIL assertions: [llength $assertions] rtl assertions failed, first [lindex $assertions 0]"
    set verdict FAIL
}
if {[llength $unread]} {
    puts "FAIL run: [llength $unread] unexpected lines, first: [lindex $unread 0]"
    set verdict FAIL
}
if {$status} {
    puts "FAIL run: vvp ended abnormally or ran past $time_limit s"
    set verdict FAIL
}
if {$verdict eq ""} {
    puts "FAIL run: the bench printed no verdict"
    set verdict FAIL
}
puts "xprop: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
