# resistance of each port's wire in a spef, in ohm: the sum along the resistor tree's
# path from the port's node to its cell, that is the driver for an output and the
# farthest load for an input. returns a dict of port to {direction ohm pin}, where a
# port with no net in the spef, or a net without cells, has empty ohm and pin. a
# resistance unit other than the ohm, an inout port, a loop of resistors or a line of a
# resistor section that is not read stops it with an error.
# read by scripts/check_port_wires.tcl and scripts/check_liberty.tcl.
proc spef_port_wires {file} {
    set source [open $file]
    set names [dict create]
    set ports [dict create]
    set section ""
    set unit ""
    while {[gets $source line] >= 0} {
        if {$section eq "" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index $name
            continue
        }
        if {[regexp {^\*R_UNIT (.*)$} $line -> unit] && $unit ne "1 OHM"} {
            error "spef: resistance unit $unit in $file, not 1 OHM"
        }
        if {$line eq "*PORTS"} {
            set section ports
        } elseif {[regexp {^\*D_NET } $line]} {
            set section conn
            set net_ports {}
            set pins {}
            set edges [dict create]
            set resistors 0
        } elseif {$line eq "*CONN" || $line eq "*CAP"} {
            set section [string tolower [string range $line 1 end]]
        } elseif {$line eq "*RES"} {
            set section res
        } elseif {$line eq "*END"} {
            # a tree has one resistor fewer than it has nodes
            if {[llength $net_ports] && [llength [dict keys $edges]] && $resistors >= [llength [dict keys $edges]]} {
                error "spef: the resistors of a net with the ports $net_ports form a loop in $file"
            }
            foreach {port direction} $net_ports {
                set targets {}
                foreach {pin pin_direction} $pins {
                    if {$direction eq "O" ? $pin_direction eq "O" : $pin_direction eq "I"} {
                        lappend targets $pin
                    }
                }
                set distances [path_resistances $edges [spef_node $port $edges $names]]
                set worst ""
                set worst_pin ""
                foreach pin $targets {
                    if {![dict exists $distances $pin]} {
                        error "spef: $port does not reach $pin through its resistors in $file"
                    }
                    if {$worst eq "" || [dict get $distances $pin] > $worst} {
                        set worst [dict get $distances $pin]
                        set worst_pin $pin
                    }
                }
                dict set ports $port [list $direction $worst [spef_pin_name $names $worst_pin]]
            }
            set section none
        } elseif {$section eq "ports" && [regexp {^(\S+) ([IOB])} $line -> name direction]} {
            set name [spef_name $names $name]
            if {$direction eq "B"} {
                error "spef: $name is an inout port, which this reader does not judge"
            }
            dict set ports $name [list $direction "" ""]
        } elseif {$section eq "conn"} {
            if {[regexp {^\*P (\S+) ([IOB])} $line -> name direction]} {
                lappend net_ports [spef_name $names $name] $direction
            } elseif {[regexp {^\*I (\S+) ([IOB])} $line -> name direction]} {
                lappend pins $name $direction
            }
        } elseif {$section eq "res"} {
            if {![regexp {^\d+ (\S+) (\S+) ([0-9.eE+-]+)} $line -> from to value]} {
                error "spef: unread resistor line in $file: $line"
            }
            dict lappend edges $from $to $value
            dict lappend edges $to $from $value
            incr resistors
        }
    }
    close $source
    if {$unit eq ""} {
        error "spef: $file gives no resistance unit"
    }
    return $ports
}

# sums along a resistor tree from one node to every node that it reaches
proc path_resistances {edges start} {
    set distances [dict create $start 0.0]
    set stack [list $start]
    while {[llength $stack]} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set sum [dict get $distances $node]
        foreach {next value} [expr {[dict exists $edges $node] ? [dict get $edges $node] : {}}] {
            if {![dict exists $distances $next]} {
                dict set distances $next [expr {$sum + $value}]
                lappend stack $next
            }
        }
    }
    return $distances
}

# a name as *INDEX through the name map
proc spef_name {names name} {
    return [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]
}

# the resistor node of a port, which the spef writes by name or by its index
proc spef_node {port edges names} {
    if {[dict exists $edges $port]} {
        return $port
    }
    dict for {index name} $names {
        if {$name eq $port && [dict exists $edges $index]} {
            return $index
        }
    }
    return $port
}

# a pin as *INDEX:PIN through the name map
proc spef_pin_name {names pin} {
    if {[regexp {^(\*\d+):(.*)$} $pin -> index name] && [dict exists $names $index]} {
        return [dict get $names $index]/$name
    }
    return $pin
}
