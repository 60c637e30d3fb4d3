# port wire check: every signal port's wire, from its pin to its first cell (an input's
# farthest load, an output's driver), within a resistance bound in the extracted spef.
# the bound (ohm) and its derivation are in the integration notes, section "Port wires".
# clock ports are printed, not judged: their trees are frozen. ports that reach no cell
# pass only if listed as unread. every signal pin of the def must be in the spef.
#   PORT_WIRES_SPEF    the spef
#   PORT_WIRES_DEF     the def of the same database, for its list of pins
#   PORT_WIRES_BOUND   the bound in ohm
#   PORT_WIRES_CLOCKS  clock ports, by name
#   PORT_WIRES_UNREAD  glob patterns of the ports that reach no cell
source [file join [file dirname [info script]] port_wires.tcl]

set spef $::env(PORT_WIRES_SPEF)
set def $::env(PORT_WIRES_DEF)
set bound $::env(PORT_WIRES_BOUND)
set clocks $::env(PORT_WIRES_CLOCKS)
set unread $::env(PORT_WIRES_UNREAD)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

set wires [spef_port_wires $spef]
if {![dict size $wires]} {
    fail "$spef lists no port"
}

# the def's pins, leaving out the supplies
set source [open $def]
set pins {}
set section 0
while {[gets $source line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set section 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$section && [regexp {^\s*- (\S+) \+ NET} $line -> name]
            && ![regexp {USE (POWER|GROUND)} $line]} {
        lappend pins $name
    }
}
close $source
if {![llength $pins]} {
    fail "$def lists no signal pin"
}
foreach pin $pins {
    if {![dict exists $wires $pin]} {
        fail "$pin of the def is not in the spef"
    }
}
foreach pattern $unread {
    if {![llength [lsearch -all -glob [dict keys $wires] $pattern]]} {
        fail "no port matches the unread pattern $pattern"
    }
}

set judged {}
foreach port [lsort -dictionary [dict keys $wires]] {
    lassign [dict get $wires $port] direction ohm pin
    set listed 0
    foreach pattern $unread {
        if {[string match $pattern $port]} {
            set listed 1
        }
    }
    if {$port in $clocks} {
        puts [format "clock %-12s %8s ohm to %s" $port [expr {$ohm eq "" ? "-" : [format %.1f $ohm]}] $pin]
    } elseif {$ohm eq ""} {
        if {$listed} {
            puts "unread $port: reaches no cell"
        } else {
            fail "$port reaches no cell in the spef"
        }
    } elseif {$listed} {
        fail "$port is listed as unread but reaches $pin"
    } else {
        lappend judged [list $port $direction $ohm $pin]
    }
}
foreach port $clocks {
    if {![dict exists $wires $port]} {
        fail "clock port $port is not in the spef"
    }
}

set judged [lsort -real -decreasing -index 2 $judged]
set counts {}
foreach level {250 500 1000} {
    set count 0
    foreach entry $judged {
        if {[lindex $entry 2] > $level} {
            incr count
        }
    }
    lappend counts "$count over $level ohm"
}
puts "signal ports: [llength $judged]; [join $counts {, }]"
puts "worst ten:"
foreach entry [lrange $judged 0 9] {
    lassign $entry port direction ohm pin
    puts [format "  %-20s %s %8.1f ohm to %s" $port $direction $ohm $pin]
}
set over 0
foreach entry $judged {
    if {[lindex $entry 2] > $bound} {
        incr over
    }
}
if {$over} {
    fail "$over signal ports over $bound ohm"
}
if {![llength $judged]} {
    fail "no signal port to judge"
}
puts "port wire check, bound $bound ohm: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
